r09: hand-off views and their checks
====================================

The hand-off views of the final layout r07 were written by ``make views`` into
``build/closure/views`` and checked with
``make BUILD=build/closure THREADS=2 views_check``. The layout was built with
the flow as committed in 2bf8bf3. The views' manifest names 6e2a3ba with a
dirty work tree, because the last stage fix (2bf8bf3) was committed after the
views were written. The files that the layout reads are the same as in
2bf8bf3, and the DEF and GDS in the views have the SHA-256 that the sign-off
run r10 read (18c45733... and 543c0876...).

Views
-----

Every view is written into ``$(VIEWS)``, which is ``build/flow/views`` by default.

=================================  ==============================================================
file                               contents
=================================  ==============================================================
``haarlem_alf.odb``                final database, copied from the layout
``haarlem_alf.def``                final DEF, copied
``haarlem_alf.gds``                GDS with the SRAMs as instances, copied
``haarlem_alf.v``                  netlist without fill, taps and decaps (the layout has no
                                   decaps)
``haarlem_alf_physical.v``         netlist with every cell and the supply connections
``haarlem_alf_CORNER.spef``        SPEF for slow, typical and fast, one extraction copied three
                                   times, because the kit has one set of extraction rules
``haarlem_alf_CORNER.lib``         timing models at SS, TT and FF, each written with only its
                                   corner loaded, from the func constraints without driving cells
``haarlem_alf.lef``                abstract, reserved M6 and M7 tracks left free, M9 pins open
``haarlem_alf_MODE.sdc``           the block's func and shift constraints as the timer wrote
                                   them on the final layout, with corner-neutral library cells
``manifest.txt``                   size, SHA-256 and commit of every file above
=================================  ==============================================================

The constraints count the port budgets from a register clock pin inside the
block (the mean clock arrival), so they serve the block's own netlist, as in
flat timing. They are not meant for the model.

Abstract
--------

The abstract writer covers every occupied layer with one obstruction over the
die. On M6 and M7 that obstruction is replaced by strips between the reserved
tracks, which leave 0.048 um free on each side of every reserved track (half
the 0.032 um wire plus the 0.032 um spacing). The strips carry
``DESIGNRULEWIDTH 0.032``, because the wide-metal spacing of 0.072 um would
otherwise close the track again. M9 gets no obstruction, since the only M9
shapes in the layout are the supply pins, which the script checks before it
writes the file. M1 to M5 and M8 stay covered.

The own check ``abstract_tracks`` reads the abstract and the DEF's track grid
and fails on any obstruction or pin shape that comes within that reach of a
reserved track. On r07 it passes:

.. code-block:: text

   $ scripts/signoff/abstract_tracks.py build/closure/views/haarlem_alf.lef build/closure/final/haarlem_alf.def
   abstract_tracks: PASS 0 abstract shapes on reserved tracks (0 of 1056 M6 shapes and 0 of 1176 M7 shapes; 566 M6 tracks, 1114 M7 tracks)

The 1,056 M6 shapes are 566 strips and 490 pins, the 1,176 M7 shapes 1,114
strips and 62 pins. On the abstract that the flow wrote before, with one
obstruction over each layer, it fails. That demonstration ran on the old r05
layout and was not repeated on r07:

.. code-block:: text

   $ scripts/signoff/abstract_tracks.py build/flow/views/haarlem_alf.lef build/flow/final/haarlem_alf.def
   abstract_tracks: obstruction on M6 from 0 to 144.72 um is on reserved track 0.016
   abstract_tracks: obstruction on M7 from 0 to 285.12 um is on reserved track 0.016
   abstract_tracks: FAIL 2 abstract shapes on reserved tracks (1 of 491 M6 shapes and 1 of 63 M7 shapes; 566 M6 tracks, 1114 M7 tracks)

The same fault is planted in ``tests/own_checks/run_faults.py``.

Pins against the floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/views/compare_abstract.py`` compares every pin of the abstract with
the DEF in the views: name, direction, use, shapes, layers and sides. On r07
all 1,522 pins agree::

    compare_abstract: PASS 1522 pins in the abstract, 1522 in the layout, 0 differences

========  ======  ======
side      layer   pins
========  ======  ======
west      M4      492
west      M6      280
east      M4      369
east      M6      210
north     M5      107
north     M7      62
inside    M9      VDD, VSS
========  ======  ======

Timing models against the block
-------------------------------

``scripts/views/compare_timing.py`` puts each model into a wrapper with the
block's ports and times both the wrapper and the block's netlist with the
corner's SPEF, in the same timer that wrote the models and from the same
constraints (the views' func SDC with the reference pins taken out, so that
the budgets count from the clock edge at the port in both). For every input it
finds setup and hold at the port, and for every output the late and early
clock-to-output, from the exact slack and arrivals. A difference over both
2 ps and 2% of the block's value is a finding. On r07 each corner compared
2,909 port checks, with 125 untimed in both and none left out:

======  ==========  ===========  ==========================================  ===========
corner  kind        ports        worst difference (model - block)            findings
======  ==========  ===========  ==========================================  ===========
SS      setup       825          +0.70 ps (axi_araddr[6])                    0
SS      hold        825          +0.00 ps (pt_in_data[115])                  0
SS      late        628          +0.86 ps (scan_out[2])                      0
SS      early       628          -0.36 ps (dec_data[30])                     0
SS      max delay   3 (resets)   core_rst_n +229.2 ps, cfg_rst_n +222.2 ps,  3, explained
                                 fab_rst_n +142.6 ps
FF      setup       825          +0.29 ps (axi_araddr[6])                    0
FF      hold        825          +0.00 ps (pt_in_data[307])                  0
FF      late        628          +0.51 ps (axi_wready)                       0
FF      early       628          -0.22 ps (scan_out[2])                      0
FF      max delay   3 (resets)   core_rst_n +136.1 ps, cfg_rst_n +130.8 ps,  3, explained
                                 fab_rst_n +94.1 ps
======  ==========  ===========  ==========================================  ===========

Both corners ended with ``PASS ... 0 findings over 2 ps and 2%, 3 explained, 0
ports not compared``. The three reset inputs are bounded by
``set_max_delay -ignore_clock_latency``. The model has no path delay that
leaves the clock latency out, so it turns each bound into a setup arc against
the clock port with the capture latency counted in, and the top may give those
wires about that much more (SS: core_rst_n 884.5 ps in the block, 1,113.7 ps in
the model). The synchronizers take any arrival, so the comparison lists them as
explained and passes. The latency at each synchronizer flop was not read out
separately. Among the untimed checks are both checks of 16 outputs that have no
timing group in the model.

A first version of the comparison, on the old layout, timed both designs with
OpenSTA 3.1.0 instead. Its hold at 13 ``axi_araddr`` inputs came out 11.0 to
12.5 ps below the models' at SS, all through the A2 input of one AO32x1 cell,
whose early delay that timer gives as 41.2 ps against 29.3 ps in the timer that
wrote the models. The model reproduced its own timer's block figure exactly
(138.6 ps at ``axi_araddr[2]``), so the difference lies between the two timers
and is on the safe side for hold at the top. It was not investigated further,
and OpenSTA was not run on r07.

Failing once on bad inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~

These runs were made on the old layout, in ``build/views_dev``, and were not
repeated on r07:

.. code-block:: text

   $ python3 scripts/views/compare_timing.py --corner slow --views build/views_dev/views --work build/views_dev/bad --model build/views_dev/views/haarlem_alf_ss.lib
   compare_timing: FAIL cannot run: /work/main/build/views_dev/views/haarlem_alf_ss.lib does not exist
   $ python3 scripts/views/compare_timing.py --corner slow --views build/views_dev/bad/views --work build/views_dev/bad
   compare_timing: FAIL unparsed line 3728 in /work/main/build/views_dev/bad/views/haarlem_alf_func.sdc: set_max_fanout 8 [current_design]
   $ python3 scripts/views/compare_timing.py --corner slow --views build/views_dev/views --work build/views_dev/bad --model build/views_dev/views/haarlem_alf_fast.lib
   compare_timing: slow late: 628 ports, worst -258.44 ps at axi_wready (block 564.40, model 305.96), mean -137.86 ps, 628 findings
   compare_timing: FAIL slow: 2832 findings over 2 ps and 2%, 3 explained, 0 ports not compared
   $ python3 scripts/views/compare_abstract.py --lef build/views_dev/views/haarlem_alf.lef --def build/views_dev/views/missing.def --report build/views_dev/bad/abstract.rpt
   compare_abstract: FAIL cannot run: build/views_dev/views/missing.def is missing or empty
   $ python3 scripts/views/compare_abstract.py --lef build/views_dev/bad/haarlem_alf_antenna.lef --def build/views_dev/views/haarlem_alf.def --report build/views_dev/bad/abstract.rpt
   compare_abstract: FAIL cannot run: build/views_dev/bad/haarlem_alf_antenna.lef line 17: unparsed line: ANTENNAGATEAREA 0.06 ;
   $ python3 scripts/views/compare_abstract.py --lef build/views_dev/bad/haarlem_alf_layer.lef --def build/views_dev/views/haarlem_alf.def --report build/views_dev/bad/abstract.rpt
   compare_abstract: FAIL 1522 pins in the abstract, 1522 in the layout, 2 differences

Each exited 1. The third run gave the SS comparison the FF model, and the last
moved one pin of the abstract from M5 to M7.

Not checked
-----------

* The TT model was written but not compared, and the shift mode has no model.
* The models were compared in the timer that wrote them. Against OpenSTA only
  the first version ran, at SS on the old layout.
* The failing-once runs above are from the old layout and were not repeated
  on r07.
* No chip router has read the abstract, so the strips' ``DESIGNRULEWIDTH`` was
  not tried in routing. Obstructions still overlap the pins on M4 to M7, as
  the writer draws them.
* The physical netlist was not run through LVS, and neither netlist through
  an equivalence check against the routed database.
* The views carry 6e2a3ba in their manifest, not 2bf8bf3. They were not
  written again after that commit.
