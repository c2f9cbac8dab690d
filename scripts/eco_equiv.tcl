# Functional equivalence of a routed netlist with the synthesized RTL, run
# by scripts/eco_equiv.sh

yosys -import

set gold_netlist $::env(EQUIV_GOLD)
set gate_netlist $::env(EQUIV_GATE)
set out_dir $::env(EQUIV_DIR)
file mkdir $out_dir

# Names of the selected objects without their module, or of the modules
proc objects {args} {
    set list -list
    if {[lindex $args 0] eq "-mod"} {
        set list -list-mod
        set args [lrange $args 1 end]
    }
    tee -q -o $::out_dir/select.txt select $list {*}$args
    set handle [open $::out_dir/select.txt]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    return [lmap line $lines {
        if {$line eq ""} continue
        string range $line [expr {[string first / $line] + 1}] end
    }]
}

# Cell functions from the kit's Liberty. The clock gates have no function
# there and stay black boxes, like the SRAM macros.
set cell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty -lib $cell_lib
read_liberty -overwrite -ignore_miss_func $cell_lib
set masters {}
foreach netlist [list $gold_netlist $gate_netlist] {
    set handle [open $netlist]
    lappend masters {*}[regexp -all -inline {\mRM_IHPSG13_\w+} [read $handle]]
    close $handle
}
foreach master [lsort -unique $masters] {
    read_liberty -lib $sram_dir/${master}_slow_1p08V_125C.lib
}

# Netlists
read_verilog $gold_netlist
yosys rename ragwort_dis gold
read_verilog $gate_netlist
yosys rename ragwort_dis gate
hierarchy -check

# Register cells opened up: the state becomes an input, and the next state,
# clock and clear become outputs. The Liberty model has a second flop for
# the inverted output, which a cell without QN drops here. A register cell
# of any other kind (set, two outputs, latch) stops the check.
set cell_types [objects -mod gold/t:* gate/t:* %u %M]
set register_types [lmap type $cell_types {
    expr {[llength [objects $type/t:\$_DFF* $type/t:\$_DLATCH*]] ? $type : [continue]}
}]
foreach type $register_types {
    opt_clean -purge $type
    select -assert-count 1 $type/t:\$_DFF_PP0_ $type/t:\$_DFF_P_ %u
    select -assert-count 1 $type/t:\$_DFF* $type/t:\$_DLATCH* %u
    set next [lindex [objects $type/t:\$_DFF* %ci:+\[D\] w:* %i] 0]
    set clock [lindex [objects $type/t:\$_DFF* %ci:+\[C\] w:* %i] 0]
    set clear [lindex [objects $type/t:\$_DFF* %ci:+\[R\] w:* %i] 0]
    delete $type/t:\$_DFF*
    add -input cut_state 1 $type
    add -output cut_next 1 $type
    add -output cut_clock 1 $type
    add -output cut_clear 1 $type
    connect -nomap -nounset -set Q cut_state $type
    connect -nomap -nounset -set cut_next $next $type
    connect -nomap -nounset -set cut_clock $clock $type
    connect -nomap -nounset -set cut_clear [expr {$clear eq "" ? "1'0" : $clear}] $type
}

# Registers and the nets that their outputs drive
foreach side {gold gate} {
    tee -q -o $out_dir/cells_$side.txt dump {*}[lmap type $register_types {string cat $side/t: $type}]
    set handle [open $out_dir/cells_$side.txt]
    set output_net($side) [dict create]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*cell \S+ \\?(\S+)$} $line -> cell]} {
            dict set output_net($side) $cell ""
        } elseif {[regexp {^\s*connect \\Q \\(\S+)( \[\d+\])?$} $line -> net index]} {
            dict set output_net($side) $cell $net[string trim $index]
        }
    }
    close $handle
}

# Flat netlists with registers and black boxes cut open. Each cut signal is
# named after its instance and pin, so the two netlists meet by name.
# Functional mode holds scan_en and scan_mode low, and scan_out is left out.
set box_types [objects -mod =A:blackbox]
foreach side {gold gate} {
    flatten $side
    delete $side/t:\$scopeinfo
    set boxes($side) [dict create]
    foreach type $box_types {
        foreach cell [objects $side/t:$type] {
            dict set boxes($side) $cell $type
        }
    }
    expose -input $side/w:*.cut_state
    expose $side/w:*.cut_next $side/w:*.cut_clock $side/w:*.cut_clear
    expose -evert $side/t:* $side/t:\$* %d
    delete -input $side/w:scan_en $side/w:scan_mode
    connect -nomap -nounset -set scan_en 1'0 $side
    connect -nomap -nounset -set scan_mode 1'0 $side
    delete -output $side/w:scan_out
    opt_clean $side
}

# Register pairs, first from the optional map of registers that the ECO
# built from spares, then by instance name less Yosys's type suffix, then
# by the name of the net that the register drives
proc register_key {name} {
    regsub {\$_[A-Z0-9_]+_$} $name ""
}
proc pair {gold_cell gate_cell method} {
    lappend ::pairs [list $gold_cell $gate_cell $method]
    dict set ::partner $gold_cell $gate_cell
    dict set ::used $gate_cell 1
}
set pairs {}
set partner [dict create]
set used [dict create]
set gate_by_name [dict create]
set gate_by_net [dict create]
dict for {cell net} $output_net(gate) {
    dict set gate_by_name [register_key $cell] $cell
    if {$net ne ""} {
        dict set gate_by_net $net $cell
    }
}

if {[info exists ::env(EQUIV_MAP)] && $::env(EQUIV_MAP) ne ""} {
    set handle [open $::env(EQUIV_MAP)]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        lassign $line gold_name gate_cell
        set gold_cell ""
        dict for {cell net} $output_net(gold) {
            if {$gold_name in [list $cell [register_key $cell]]} {
                set gold_cell $cell
            }
        }
        if {$gold_cell eq "" || ![dict exists $output_net(gate) $gate_cell]} {
            error "eco equivalence: the register map line '$line' names no register"
        }
        pair $gold_cell $gate_cell map
    }
    close $handle
}

dict for {cell net} $output_net(gold) {
    set key [register_key $cell]
    if {![dict exists $partner $cell] && [dict exists $gate_by_name $key]
            && ![dict exists $used [dict get $gate_by_name $key]]} {
        pair $cell [dict get $gate_by_name $key] name
    }
}

dict for {cell net} $output_net(gold) {
    if {[dict exists $partner $cell]} continue
    foreach name [list [register_key $cell] $net] {
        if {[dict exists $gate_by_net $name] && ![dict exists $used [dict get $gate_by_net $name]]} {
            pair $cell [dict get $gate_by_net $name] net
            break
        }
    }
}

set missing [lmap cell [dict keys $output_net(gold)] {
    expr {[dict exists $partner $cell] ? [continue] : $cell}
}]
set unmatched [lmap cell [dict keys $output_net(gate)] {
    expr {[dict exists $used $cell] ? [continue] : $cell}
}]
yosys cd gate
foreach pair $pairs {
    lassign $pair gold_cell gate_cell
    if {$gold_cell ne $gate_cell} {
        foreach pin {cut_state cut_next cut_clock cut_clear} {
            yosys rename $gate_cell.$pin $gold_cell.$pin
        }
    }
}
yosys cd ..

set handle [open $out_dir/registers.txt w]
puts $handle "# gold register, gate register, matched by"
foreach pair [lsort -index 0 $pairs] {
    puts $handle [join $pair " "]
}
foreach cell [lsort $missing] {
    puts $handle "$cell - missing"
}
foreach cell [lsort $unmatched] {
    set net [dict get $output_net(gate) $cell]
    puts $handle "- $cell unmatched[expr {$net eq "" ? ", output open" : ", drives $net"}]"
}
close $handle

# Black boxes by instance name. A clock gate that the clock tree step split
# at a macro edge is named after its original with _upper. Its inputs must
# match the original's, and its output stands for the original's output.
set clones [dict create]
set spare_boxes {}
dict for {cell type} $boxes(gate) {
    if {[dict exists $boxes(gold) $cell]} continue
    if {[regexp {^(.*)_upper$} $cell -> original] && [dict exists $boxes(gold) $original]
            && [dict get $boxes(gold) $original] eq $type} {
        dict set clones $cell $original
    } else {
        lappend spare_boxes $cell
    }
}
foreach side {gold gate} {
    set inputs($side) [objects $side/i:*]
    set outputs($side) [objects $side/o:*]
}
set copies {}
set originals {}
yosys cd gate
dict for {clone original} $clones {
    foreach port $inputs(gate) {
        if {[string first $clone. $port] == 0} {
            lappend copies merged_[llength $copies]
            lappend originals $original[string range $port [string length $clone] end]
            yosys rename $port [lindex $copies end]
        }
    }
}
yosys cd ..
if {[llength $copies]} {
    delete -input gate/w:merged_*
    connect -nomap -nounset -set [join $copies ,] [join $originals ,] gate
}
set copies {}
set originals {}
dict for {clone original} $clones {
    foreach port $outputs(gate) {
        if {[string first $clone. $port] == 0} {
            add -output $port 1 gold
            lappend copies $port
            lappend originals $original[string range $port [string length $clone] end]
        }
    }
}
if {[llength $copies]} {
    connect -nomap -nounset -set [join $copies ,] [join $originals ,] gold
}

# Ports of one side only. An input is added to the other side, where
# nothing reads it. A gold output is a point that gate lacks and fails, and
# a gate output belongs to an unused spare. Both are set aside, so that the
# logic behind them drops out.
foreach side {gold gate} {
    tee -q -o $out_dir/ports_$side.txt dump $side/x:*
    set handle [open $out_dir/ports_$side.txt]
    set ports($side) [dict create]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*wire (.*) \\?(\S+)$} $line -> flags name]} {
            set width 1
            regexp {width (\d+)} $flags -> width
            dict set ports($side) $name [list [expr {[string match *input* $flags] ? "input" : "output"}] $width]
        }
    }
    close $handle
}
foreach {side other} {gold gate gate gold} {
    set one_sided($side) {}
    dict for {port shape} $ports($side) {
        if {[dict exists $ports($other) $port]} continue
        lassign $shape direction width
        if {$direction eq "input"} {
            add -input $port $width $other
        } else {
            lappend one_sided($side) $port
        }
    }
    yosys cd $side
    set count 0
    foreach port $one_sided($side) {
        yosys rename $port unmatched_[incr count]
    }
    yosys cd ..
    if {$count} {
        delete -output $side/w:unmatched_*
    }
}
set handle [open $out_dir/set_aside.txt w]
puts $handle "# gate black boxes without a gold partner"
puts $handle [join [lsort $spare_boxes] \n]
foreach side {gold gate} {
    puts $handle "# $side outputs without a partner, as renamed"
    set count 0
    foreach port $one_sided($side) {
        puts $handle "unmatched_[incr count] $port"
    }
}
close $handle

# Proof with the registers cut: each output of gold against the output of
# the same name in gate, with inputs of the same name shared
foreach side {gold gate} {
    check -assert $side
    yosys rename -hide $side/w:* $side/x:* %d
    yosys rename -hide $side/c:*
    opt -fast -purge $side
}
equiv_make gold gate equiv
hierarchy -top equiv

# ABC merges the logic that both sides compute alike (SAT sweeping), so
# that equiv_simple sees only small cones. The points themselves stay apart.
# A resynthesized gold differs from the routed netlist in thousands of
# cones, which takes equiv_simple alone over five minutes.
abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX -script {+strash;fraig;map} equiv
opt_merge equiv/* equiv/t:\$equiv %d
opt_clean equiv
equiv_simple
tee -q -o $out_dir/equiv_status.txt equiv_status

# Verdict
set handle [open $out_dir/equiv_status.txt]
set status [read $handle]
close $handle
set points 0
set proven -1
set unproven -1
regexp {Found (\d+) \$equiv cells} $status -> points
regexp {Of those cells (\d+) are proven and (\d+) are unproven} $status -> proven unproven
set failures {}
foreach line [split $status \n] {
    if {[regexp {Unproven \$equiv \S+ \\?(\S+)_gold( \[\d+\])? } $line -> point index]} {
        lappend failures $point[string trim $index]
    }
}
foreach cell $missing {
    lappend failures "$cell (no gate register)"
}
foreach port $one_sided(gold) {
    if {![regexp {^(.*)\.cut_\w+$} $port -> cell] || $cell ni $missing} {
        lappend failures "$port (no gate point)"
    }
}
if {$points > 0 && $proven == $points && $unproven == 0 && ![llength $failures]} {
    set verdict "eco equivalence: PASS, [llength $pairs] registers matched, $proven points proved"
} else {
    if {$proven < 0} {
        lappend failures "equiv_status gave no count"
    }
    set verdict "eco equivalence: FAIL, [llength $failures] failures, [llength $pairs] registers matched,\
        [expr {max($proven, 0)}] of $points points proved: [join [lrange $failures 0 19] ", "]"
}
set handle [open $out_dir/verdict.txt w]
puts $handle $verdict
close $handle
puts $verdict
if {![string match "*: PASS,*" $verdict]} {
    exit 1
}
