# Equivalence of a netlist with its RTL

# read the command line
set threads 1
set budget 3600
set clocks {}
set holds {}
set removed {}
set libraries {}
set sources {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -threads { set argv [lassign $argv threads] }
        -budget { set argv [lassign $argv budget] }
        -top { set argv [lassign $argv top] }
        -netlist { set argv [lassign $argv netlist] }
        -stages { set argv [lassign $argv stages] }
        -out { set argv [lassign $argv out] }
        -clock { set argv [lassign $argv clock]; lappend clocks $clock }
        -hold { set argv [lassign $argv hold]; lappend holds $hold }
        -remove_port { set argv [lassign $argv port]; lappend removed $port }
        -lib { set argv [lassign $argv library]; lappend libraries [file normalize $library] }
        default { lappend sources [file normalize $word] }
    }
}
foreach {name value} [list top-level [info exists top] netlist [info exists netlist] stages [info exists stages] \
        out [info exists out] clock [llength $clocks] lib [llength $libraries] source [llength $sources]] {
    if {!$value} {
        puts stderr "equivalence: no -$name given"
        exit 5
    }
}
foreach path [list $netlist $stages {*}$libraries {*}$sources] {
    if {![file exists $path]} {
        puts stderr "equivalence: $path does not exist"
        exit 5
    }
}
set netlist [file normalize $netlist]
set stages [file normalize $stages]

# Work in the real folder, with every input one folder below it, because
# eqcheck refuses a path through a link and inputs in its own folder.
file delete -force $out
file mkdir $out/in/lib
cd $out
set out [pwd]
puts "equivalence of $top: [file tail $netlist] against [llength $sources] RTL files in $out"

# copy the libraries, unpacked
set liberty {}
foreach library $libraries {
    set copy in/lib/[file rootname [file tail $library]]
    if {[file extension $library] ne ".gz"} {
        set copy in/lib/[file tail $library]
    }
    set input [open $library rb]
    if {[file extension $library] eq ".gz"} {
        zlib push gunzip $input
    }
    set output [open $copy wb]
    fcopy $input $output
    close $input
    close $output
    lappend liberty $copy
}
puts "equivalence: [llength $liberty] libraries"

# write the reference
set command [list gatesyn ref --top $top --threads $threads --findings in/ref.findings -o in/ref.v]
foreach library $liberty {
    lappend command --lib $library
}
foreach port $removed {
    lappend command --remove-port $port
}
if {[catch {exec {*}$command {*}$sources > ref.log 2>@1} message]} {
    puts stderr "equivalence: the reference could not be written, see $out/ref.log"
    exit 4
}
set findings {}
set stream [open in/ref.findings]
foreach line [split [read $stream] \n] {
    set kind [lindex $line 0]
    if {$kind ni {{} wire file module memory box}} {
        dict lappend findings $kind [lrange $line 1 end]
    }
}
close $stream
dict for {kind places} $findings {
    puts "equivalence: reference finding $kind: [llength $places] [lrange $places 0 2]"
}

# Copy the netlist without the ports that the reference lacks. Each one
# becomes an inner wire, so the cells that drive it stay.
set stream [open $netlist]
set text [read $stream]
close $stream
if {![regexp -indices [format {module\s+%s\s*\(([^)]*)\)\s*;} $top] $text -> range]} {
    puts stderr "equivalence: no module $top in $netlist"
    exit 3
}
set ports {}
foreach port [split [string range $text {*}$range] ,] {
    set port [string trim $port]
    if {$port ni $removed} {
        lappend ports $port
    }
}
set text [string replace $text {*}$range [join $ports ",\n    "]]
foreach port $removed {
    set name [regsub -all {[][\\$.^*+?(){}|]} $port {\\&}]
    set declaration [format {^(\s*)output(\s+\[[^\]]*\])?\s+%s\s*;} $name]
    if {![regsub -line $declaration $text "\\1wire\\2 $port;" text]} {
        puts stderr "equivalence: $netlist has no output $port"
        exit 3
    }
}
set stream [open in/net.v w]
puts -nonewline $stream $text
close $stream

# take the synthesis stages as hints
file copy $stages in/stages

# write the job
set quoted [lmap library $liberty { string cat ' $library ' }]
set constants [lmap hold $holds { string map {= {: }} $hold }]
set stream [open job.yaml w]
puts $stream "input_paths:"
puts $stream "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $stream "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $stream "verilog_design1_top: '$top'"
puts $stream "verilog_design2_top: '$top'"
puts $stream "liberty_files: \[[join $quoted {, }]\]"
puts $stream "mode: replace"
puts $stream "golden_x: free"
puts $stream "coarse_cells: true"
puts $stream "clock: \[[join [lmap clock $clocks { string cat ' $clock ' }] {, }]\]"
if {[llength $clocks] > 1} {
    puts $stream "control_rule: off"
}
if {[llength $constants]} {
    puts $stream "constants: {[join $constants {, }]}"
}
puts $stream "hints: \['in/stages'\]"
puts $stream "report_json: 'report.json'"
puts $stream "log_file: 'eqcheck.log'"
puts $stream "threads: $threads"
puts $stream "budget_wall_s: $budget"
close $stream

# Run the check. Only exit 0 is a proof: 1 is a difference, 2 no answer
# within the budget, 3 to 5 a refused input or a tool fault.
puts "equivalence: running eqcheck with $threads threads, at most $budget s"
set start [clock seconds]
set log [open eqcheck.out w]
set pipe [open "|eqcheck --config job.yaml 2>@1"]
while {[gets $pipe line] >= 0} {
    puts $log $line
    if {[regexp {Verdict|Found difference|diagnosis|error|refused} $line]} {
        puts "    [regsub {^\[[^\]]*\] \[[^\]]*\] \[[^\]]*\] } $line {}]"
    }
}
close $log
set status 0
if {[catch {close $pipe}]} {
    set status 5
    if {[lindex $::errorCode 0] eq "CHILDSTATUS"} {
        set status [lindex $::errorCode 2]
    }
}
set seconds [expr {[clock seconds] - $start}]
if {$status == 0} {
    puts "equivalence of $top: EQUIVALENT in $seconds s"
} else {
    puts "equivalence of $top: FAILED with exit $status in $seconds s, see $out/eqcheck.log"
}
exit $status
