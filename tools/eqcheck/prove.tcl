# Proves a haarlem_alf netlist equal to the RTL with eqcheck; exits with eqcheck's code.
# tclsh tools/eqcheck/prove.tcl -netlist NET.v -out DIR [-files F] [-lanes N] [-stages DIR] [-threads N] [-budget S]

set options [dict create -netlist "" -out "" -files rtl/files.f -lanes 12 -stages "" -threads 4 -budget 3600]
foreach {name value} $argv {
    if {![dict exists $options $name]} { error "unknown option $name" }
    dict set options $name $value
}
if {[dict get $options -netlist] eq "" || [dict get $options -out] eq ""} {
    error "-netlist and -out are needed"
}
set here [file dirname [file normalize [info script]]]

# eqcheck refuses paths through a link (build/ is one) and inputs in its working folder,
# so the job runs in the resolved folder with its inputs one level below.
file mkdir [dict get $options -out]
set work [file normalize [dict get $options -out]]
while {[file type $work] eq "link"} { set work [file normalize [file join [file dirname $work] [file readlink $work]]] }
file delete -force $work/in
file mkdir $work/in

# Libraries, as synthesis reads them
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach group {SEQ_LVT INVBUF_LVT SIMPLE_LVT AO_LVT OA_LVT INVBUF_SLVT SIMPLE_SLVT AO_SLVT OA_SLVT} {
    lappend libraries {*}[glob $lib_dir/asap7sc7p5t_${group}_SS_nldm_2*.lib*]
}
lappend libraries $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_128x64.lib

# Sources
set sources {}
set channel [open [dict get $options -files]]
foreach line [split [read $channel] \n] {
    set line [string trim [regsub {(//|#).*$} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.+)$} $line -> folder]} {
        lappend sources -I [file normalize [string trimright $folder +]]
    } else {
        lappend sources [file normalize $line]
    }
}
close $channel

# Reference without the scan outputs, which the RTL ties low
set lib_words {}
foreach library $libraries { lappend lib_words --lib $library }
exec -ignorestderr gatesyn ref --top haarlem_alf {*}$lib_words -G LANES=[dict get $options -lanes] \
    --remove-port scan_out --findings $work/in/ref.found -o $work/in/ref.v {*}$sources >@stdout 2>@stderr

# An x, an undriven net or a full_case in the RTL may take any value in the netlist.
set channel [open $work/in/ref.found]
set golden_x free
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} { set golden_x dont_care }
}
close $channel

# Netlist copy with scan_out turned into a plain wire, and its physical-only cells
set channel [open [dict get $options -netlist]]
set netlist [read $channel]
close $channel
if {![regsub {\n(\s*)output\s+\[23:0\]\s*scan_out\s*;} $netlist "\n\\1wire \[23:0\] scan_out;" netlist]} {
    error "no scan_out output in [dict get $options -netlist]"
}
if {![regsub {(module\s+haarlem_alf\s*\([^;]*?)\mscan_out\s*,\s*} $netlist {\1} netlist]} {
    error "scan_out is not in the port list of [dict get $options -netlist]"
}
set channel [open $work/in/net.v w]
puts -nonewline $channel $netlist
close $channel
set physical {}
foreach {- master} [regexp -all -inline -line {^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s} $netlist] {
    if {$master ni $physical} { lappend physical $master }
}

# Hints from the synthesis stages, if given
set hints {}
if {[dict get $options -stages] ne ""} {
    file copy [dict get $options -stages] $work/in/stages
    set hints 'in/stages'
}

# Job
set quoted [lmap library $libraries { string cat ' $library ' }]
set channel [open $here/job.yaml.in]
set job [string map [list @LIBERTY@ [join $quoted ", "] @PHYSICAL@ [join [lmap cell $physical { string cat ' $cell ' }] ", "] \
    @GOLDEN_X@ $golden_x @HINTS@ $hints @THREADS@ [dict get $options -threads] @BUDGET@ [dict get $options -budget]] [read $channel]]
close $channel
set channel [open $work/job.yaml w]
puts -nonewline $channel $job
close $channel

# Proof; only exit 0 is a pass
cd $work
set status 0
if {[catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message details]} {
    set code [dict get $details -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS"} { puts stderr $message; exit 5 }
    set status [lindex $code 2]
}
exit $status
