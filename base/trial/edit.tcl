# Metal-only trial: the connection edits on the base's final layout

set flow_corners {slow fast}
source [file dirname [info script]]/../../flow/load.tcl
source [file dirname [info script]]/names.tcl

read_def $::env(TRIAL_BASE_DEF)
set block [ord::get_db_block]
set out $::env(TRIAL_OUT)
file mkdir $out

# Cells and fill before the edits
set cells_before [llength [$block getInsts]]

# Edits
# Each line of the edit list is "connect INSTANCE PIN NET" or "disconnect INSTANCE PIN",
# with names as the netlist prints them. A net that does not exist yet is made.
set touched {}
set made {}
set applied 0
set channel [open $::env(TRIAL_EDITS)]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    lassign $words action inst_name pin_name net_name
    set iterm [trial_iterm $inst_name $pin_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    if {$action eq "connect"} {
        set net [$block findNet [layout_name $net_name]]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [layout_name $net_name]]
            $net setSigType SIGNAL
            dict set made [$net getName] 1
        }
        $iterm connect $net
        dict set touched [$net getName] 1
    } elseif {$action ne "disconnect"} {
        error "edit list: unknown action in '$line'"
    }
    incr applied
}
close $channel
puts "edit: $applied pin edits, [dict size $made] new nets, [dict size $touched] nets touched"

# Wires of the touched nets
# A touched net loses its whole wire, because a pin taken off it would otherwise stay on
# its old wire and short to the new one.
set channel [open $out/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} {
        puts "edit: net $name keeps $pins pin and is left unrouted"
    }
    puts $channel $name
}
close $channel

if {[llength [$block getInsts]] != $cells_before} {
    error "edit: the cell count changed"
}
write_def $out/patched.def
