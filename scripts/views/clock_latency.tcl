# Clock insertion delay of each tree, from the hand-off views at one corner

proc fail {message} {
    puts stderr "clock_latency: FAIL $message"
    exit 1
}

foreach name {LATENCY_CORNER LATENCY_VIEWS LATENCY_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(LATENCY_CORNER)
set views $::env(LATENCY_VIEWS)
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} {
    fail "unknown corner $corner (slow, typical or fast)"
}
set tag [dict get $corner_tags $corner]
if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [file normalize [info script]]] .. .. flow settings kit.tcl]

# Inputs
set def $views/haarlem_alf.def
set spef $views/haarlem_alf_$corner.spef
set sdc $views/haarlem_alf_func.sdc
set manifest $views/manifest.txt
foreach path [list $def $spef $sdc $manifest] {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
}
set channel [open $manifest]
set commit ""
foreach line [split [read $channel] \n] {
    if {[regexp {^commit ([0-9a-f]{40}), (.*)$} $line -> commit state]} break
}
close $channel
if {$commit eq ""} {
    fail "no commit line in $manifest"
}

# Kit views at the corner
# The SRAMs have a typical view only, which serves every corner.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $kit(vt_tags) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $kit(srams) {
    read_lef $platform/lef/$sram.lef
}
foreach vt $kit(vt_names) {
    set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]]
    if {[llength $libraries] == 0} {
        fail "no $vt libraries at $tag in $platform/lib/NLDM"
    }
    foreach library $libraries {
        read_liberty $library
    }
}
foreach sram $kit(srams) {
    read_liberty $platform/lib/NLDM/$sram.lib
}

# Block
read_def $def
read_sdc $sdc
read_spef $spef

# Parasitics
# Unused SRAM and adder outputs have no net load and stay unannotated. Any other
# unannotated driver would be timed without its wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
    if {$line eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} continue
    if {![regexp {^\s+(\S+)$} $line -> driver]} {
        fail "unparsed line in the parasitic annotation report: $line"
    }
    set object [get_pins -quiet $driver]
    if {[llength $object] == 0} {
        set object [get_ports -quiet $driver]
    }
    if {[llength $object] != 1} {
        fail "unannotated driver $driver not found in the design"
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        fail "net [get_full_name $net] driven by $driver has loads but no parasitics in $spef"
    }
    incr unannotated
}

# The top balances against the trees' own delay, so derates are left out.
unset_timing_derate
set_propagated_clock [all_clocks]

# Arrivals at the clock pins
# Clock gates belong to the tree and have no register clock pin. SRAM clock pins are
# kept apart, because they lead the registers by design.
set sram_pattern fakeram*
set unclocked {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set late($name) {}
    set early($name) {}
    set sram_late($name) {}
}
foreach pin [get_pins -hierarchical * -filter is_register_clock] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    foreach value [list $max $min] {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            fail "[get_full_name $pin] has no arrival at $tag (max '$max', min '$min')"
        }
    }
    set sram [string match $sram_pattern [get_property [get_cells -of_objects $pin] ref_name]]
    foreach clock $clocks {
        set name [get_name $clock]
        if {$sram} {
            lappend sram_late($name) $max
        } else {
            lappend late($name) $max
            lappend early($name) $min
        }
    }
}
if {[llength $unclocked] > 0} {
    fail "[llength $unclocked] register clock pins reached by no clock at $tag, first [lindex $unclocked 0]"
}

# Table
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set lines [list "clock_latency: $tag ($corner), insertion delay at the register clock pins in ps, func mode, derates off" \
    "clock_latency: views of commit [string range $commit 0 6], $state,\
        [file tail $spef] ($unannotated drivers without load unannotated)" \
    [format "%-10s %9s %8s %9s %8s" clock registers mean earliest latest]]
foreach name {core_clk cfg_clk fab_clk} {
    if {![info exists late($name)]} {
        fail "the views' constraints define no clock $name"
    }
    if {[llength $late($name)] == 0} {
        fail "$name reaches no register at $tag"
    }
    lappend lines [format "%-10s %9d %8.1f %9.1f %8.1f" $name [llength $late($name)] [mean $late($name)] \
        [tcl::mathfunc::min {*}$early($name)] [tcl::mathfunc::max {*}$late($name)]]
}
foreach name {core_clk cfg_clk fab_clk} {
    if {[llength $sram_late($name)] == 0} continue
    set register_mean [mean $late($name)]
    set leads [lmap value $sram_late($name) {expr {$register_mean - $value}}]
    lappend lines [format "%-10s %9s %8.1f %9.1f %8.1f   lead on the register mean %.1f to %.1f" \
        "$name SRAMs" [llength $sram_late($name)] [mean $sram_late($name)] \
        [tcl::mathfunc::min {*}$sram_late($name)] [tcl::mathfunc::max {*}$sram_late($name)] \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

set text [join $lines \n]
set channel [open $::env(LATENCY_REPORT) w]
puts $channel $text
close $channel
puts $text
