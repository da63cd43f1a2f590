# the overflow flag of the decision buffer, an ungated clk_core flip-flop, gets two delay cells
# between its clock tree leaf and its clock pin, so that its clock arrives late
set block [ord::get_db_block]
set flop [$block findInst {dec_out.overflow$_SDFF_PN0_}]
if {$flop eq "NULL"} { error "no flip-flop dec_out.overflow" }
set clock_pin [$flop findITerm CLK]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set previous [$clock_pin getNet]
lassign [$flop getLocation] x y
foreach index {1 2} {
    set delay [odb::dbInst_create $block $master skew_case_delay_$index]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block skew_case_net_$index]
    [$delay findITerm A] connect $previous
    [$delay findITerm X] connect $net
    set previous $net
}
$clock_pin disconnect
$clock_pin connect $previous
puts "two delay cells before [$flop getName]/CLK"
