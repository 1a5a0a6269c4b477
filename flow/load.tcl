# Kit views and rules for every stage

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
file mkdir $results $reports

foreach settings [lsort [glob [file dirname [info script]]/settings/*.tcl]] {
    source $settings
}

# Grade settings
# A speed grade builds with release 1.0's settings and overrides, stage by stage, those
# of its own folder. FLOW_GRADE may list several folders, each overriding the one before
# (the ECO-ready base is "8k60 base").
if {[info exists ::env(FLOW_GRADE)]} {
    foreach grade $::env(FLOW_GRADE) {
        foreach settings [lsort [glob [file dirname [info script]]/settings/$grade/*.tcl]] {
            source $settings
        }
    }
}

# Libraries
# Placement is judged at SS, 0.63 V and 100 C alone. From the clock tree on, a stage sets
# flow_corners to {slow fast} before it sources this file, and a view is written with one
# corner loaded. The SRAMs have only a typical view, which serves every corner.
if {![info exists flow_corners]} {
    set flow_corners slow
}
set corner_libraries {slow SS typical TT fast FF}
if {[llength $flow_corners] > 1} {
    define_corners {*}$flow_corners
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $kit(vt_tags) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $kit(srams) {
    read_lef $platform/lef/$sram.lef
}
foreach corner $flow_corners {
    set corner_option [expr {[llength $flow_corners] > 1 ? [list -corner $corner] : {}}]
    set tag [dict get $corner_libraries $corner]
    foreach vt $kit(vt_names) {
        foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
            read_liberty {*}$corner_option $library
        }
    }
    foreach sram $kit(srams) {
        read_liberty {*}$corner_option $platform/lib/NLDM/$sram.lib
    }
}

# Wire estimates, once a design is loaded
# The platform gives M8 and M9 no resistance, which stops the grid analysis, so they get
# the extraction rules' values. Clock wires are estimated on M5, like the tree's leaves.
proc set_wire_estimates {} {
    global platform
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer M5
}

source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/repair.tcl
