# Bad database for the spare check, made from a good one (CASE_DB to CASE_OUT):
# one spare moved by a site, one input left open, one spare removed, one
# spare input on a functional net, and one spare output driving a
# functional load

read_db $::env(CASE_DB)
set block [ord::get_db_block]

# Spares and their tie nets are dont_touch, which the flow's tools obey
proc spare {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "no $name in $::env(CASE_DB)" }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
    return $inst
}

set moved [spare spare_g03_mux2_1_0]
$moved setPlacementStatus PLACED
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 480}] $y

set open [spare spare_g07_inv_1_0]
[$open findITerm A] disconnect

odb::dbInst_destroy [spare spare_g11_xor2_1_0]

# A functional flop's data net, taken by name order so that the case repeats
set functional ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[string match spare_* [$inst getName]] || [$inst findITerm Q] eq "NULL"} continue
    set functional [[$inst findITerm Q] getNet]
    if {$functional ne "NULL"} break
}
set input [spare spare_g15_nand2_1_0]
[$input findITerm A] disconnect
[$input findITerm A] connect $functional
puts "spares_bad: spare_g15_nand2_1_0/A on [$functional getName]"

# The spare buffer takes over one load of that net
set driver [spare spare_g19_buf_8_0]
set used [odb::dbNet_create $block spares_bad_used]
[$driver findITerm X] connect $used
foreach iterm [$functional getITerms] {
    if {[$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]]} {
        $iterm disconnect
        $iterm connect $used
        puts "spares_bad: spare_g19_buf_8_0/X drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        break
    }
}

write_db $::env(CASE_OUT)
