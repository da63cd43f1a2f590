# bit 5 of the reference word pointer passes three delay cells before its first synchronizer
# stage, so it arrives well behind the other eleven bits
set block [ord::get_db_block]
set flop [$block findInst {ref_window.pointer_sync\[5\].word_sync.stage1$_SDFF_PN0_}]
if {$flop eq "NULL"} { error "no first stage for word_gray bit 5" }
set data_pin [$flop findITerm D]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set previous [$data_pin getNet]
lassign [$flop getLocation] x y
foreach index {1 2 3} {
    set delay [odb::dbInst_create $block $master gray_case_delay_$index]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block gray_case_net_$index]
    [$delay findITerm A] connect $previous
    [$delay findITerm X] connect $net
    set previous $net
}
$data_pin disconnect
$data_pin connect $previous
puts "three delay cells before [$flop getName]/D"
