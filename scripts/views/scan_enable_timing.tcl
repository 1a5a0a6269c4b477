# Arrival and slew of scan_en at every scan flop SE pin and clock gate SE pin, from the
# hand-off views at one corner

proc fail {message} {
    puts stderr "scan_enable_timing: FAIL $message"
    exit 1
}

foreach name {SCAN_ENABLE_CORNER SCAN_ENABLE_VIEWS SCAN_ENABLE_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(SCAN_ENABLE_CORNER)
set views $::env(SCAN_ENABLE_VIEWS)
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

# The port is driven like the other inputs, and its edge leaves the port at time 0.
set driver BUFx2_ASAP7_75t_L
set driver_pin Y

# Inputs
set def $views/haarlem_alf.def
set spef $views/haarlem_alf_$corner.spef
set sdc $views/haarlem_alf_shift.sdc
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

# scan_en is held by case analysis in both modes, which stops its edges. Here it is free,
# driven like the other inputs, with its edge at the port at time 0 of the shift clock.
# The views' derates stay in, so the late figures are the derated ones.
set port [get_ports -quiet scan_en]
if {[llength $port] != 1} {
    fail "the views have no port scan_en"
}
unset_case_analysis $port
set_driving_cell -lib_cell $driver -pin $driver_pin $port
set_input_delay 0 -clock core_clk $port
set_propagated_clock [all_clocks]

# Pins
# Every scan flop's SE pin and every clock gate's SE pin must be reached by scan_en.
set reached {}
foreach pin [get_fanout -from $port -flat -endpoints_only] {
    dict set reached [get_full_name $pin] 1
}
set pins {}
set kinds {}
set missed {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {[string match SDF* $master]} {
        set kind flop
    } elseif {[string match ICG* $master]} {
        set kind gate
    } else {
        continue
    }
    set pin [get_pins -quiet [get_full_name $cell]/SE]
    if {[llength $pin] != 1} {
        fail "[get_full_name $cell] ($master) has no SE pin"
    }
    if {![dict exists $reached [get_full_name $pin]]} {
        lappend missed [get_full_name $pin]
        continue
    }
    lappend pins $pin
    lappend kinds $kind
}
if {[llength $missed] > 0} {
    fail "[llength $missed] SE pins not reached by scan_en at $tag, first [lindex $missed 0]"
}
if {[llength $pins] == 0} {
    fail "no SE pin found"
}

# Latest arrival and worst slew over both edges, per kind of pin
proc number {value what pin} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "$pin has no $what ('$value')"
    }
    return $value
}
foreach kind {flop gate} {
    set count($kind) 0
    set arrival($kind) {-1 ""}
    set slew($kind) {-1 ""}
    set first($kind) {1e9 ""}
}
foreach pin $pins kind $kinds {
    set name [get_full_name $pin]
    incr count($kind)
    foreach edge {rise fall} {
        set late [number [get_property $pin arrival_max_$edge] "late $edge arrival" $name]
        set early [number [get_property $pin arrival_min_$edge] "early $edge arrival" $name]
        set transition [number [get_property $pin slew_max_$edge] "$edge slew" $name]
        if {$late > [lindex $arrival($kind) 0]} {
            set arrival($kind) [list $late "$name ($edge)"]
        }
        if {$early < [lindex $first($kind) 0]} {
            set first($kind) [list $early "$name ($edge)"]
        }
        if {$transition > [lindex $slew($kind) 0]} {
            set slew($kind) [list $transition "$name ($edge)"]
        }
    }
}

# Table
set period [get_property [get_clocks core_clk] period]
set lines [list "scan_enable_timing: $tag ($corner), scan_en driven by $driver with its edge at the port at 0 ps,\
        shift constraints with scan_en free, derates as in the views" \
    "scan_enable_timing: views of commit [string range $commit 0 6], $state, [file tail $spef], shift period [format %.1f $period] ps" \
    [format "%-6s %6s %9s %9s %9s  %s" pins count earliest latest "slew" "latest at; worst slew at"]]
foreach kind {flop gate} {
    if {$count($kind) == 0} {
        fail "no $kind SE pin reached"
    }
    lappend lines [format "%-6s %6d %9.1f %9.1f %9.1f  %s; %s" $kind $count($kind) [lindex $first($kind) 0] \
        [lindex $arrival($kind) 0] [lindex $slew($kind) 0] [lindex $arrival($kind) 1] [lindex $slew($kind) 1]]
}
set latest [tcl::mathfunc::max [lindex $arrival(flop) 0] [lindex $arrival(gate) 0]]
lappend lines [format "scan_enable_timing: latest arrival %.1f ps, %.1f%% of the %.1f ps shift period" \
    $latest [expr {100.0 * $latest / $period}] $period]

set text [join $lines \n]
set channel [open $::env(SCAN_ENABLE_REPORT) w]
puts $channel $text
close $channel
puts $text
