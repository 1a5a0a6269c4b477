# Scan flop swap

source [file dirname [info script]]/load.tcl

read_db $results/2_pdn.odb
source [file dirname [info script]]/kit_rules.tcl
set_wire_estimates

set db [ord::get_db]
set block [ord::get_db_block]

# Scan enable
set enable_port [$block findBTerm $scan(enable_port)]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    flow_fail "no net on port $scan(enable_port)"
    flow_stop_on_failure scan_swap
}
set enable_net [$enable_port getNet]

# Swap
# A register is any cell with a clock pin other than an SRAM or a clock gate. One that
# has no scan twin in the map stops the run. The database cannot change a master for one
# with more pins, so each flop is built anew under its own name, in its own fence.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    set clocked 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {!$clocked} continue
    set gate 0
    foreach pattern $scan(clock_gates) {
        if {[string match $pattern $name]} { set gate 1 }
    }
    if {$gate} continue
    if {![regexp {^([^_]+)(_.*)$} $name -> function flavour]} {
        flow_fail "register [$inst getName] has an unreadable master $name"
        continue
    }
    if {![dict exists $scan(flop_map) $function]} {
        flow_fail "register [$inst getName] ($name) has no scan twin"
        continue
    }
    set twin [$db findMaster "[dict get $scan(flop_map) $function]$flavour"]
    if {$twin eq "NULL"} {
        flow_fail "scan twin of $name is not loaded"
        continue
    }
    set scan_flop [odb::dbInst_create $block $twin "[$inst getName]__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        set target [$scan_flop findITerm $pin]
        if {$target eq "NULL"} {
            flow_fail "scan twin [$twin getName] lacks pin $pin of $name"
            continue
        }
        $target connect $net
    }
    [$scan_flop findITerm $scan(enable_pin)] connect $enable_net
    set group [$inst getGroup]
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    $scan_flop rename $inst_name
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    incr swapped
}
puts "scan_swap: $swapped flops swapped"
if {$swapped == 0} {
    flow_fail "no flop was swapped"
}

# Checks and results
global_connect
report_design_area
write_db $results/3_scan_swap.odb
flow_finish scan_swap
