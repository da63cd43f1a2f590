source flow/libraries.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_verilog $build_dir/1_synth.v
link_design $design_top
set block [ord::get_db_block]
set db [ord::get_db]

# abc buffers out, before any area is counted
remove_buffers

# area after scan replacement, for the starting utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] * 1e-6}]
        continue
    }
    set scan_name [regsub {^sg13g2_(dfrbpq?_\d)$} [$master getName] {sg13g2_s\1}]
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} { error "no scan flop $scan_name for [$inst getName]" }
    set cell_area [expr {$cell_area + [$scan_master getWidth] * [$scan_master getHeight] * 1e-6}]
}
foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} { set site_object [$lib findSite $site] }
}
set site_width [expr {[$site_object getWidth] / 1000.0}]
set row_height [expr {[$site_object getHeight] / 1000.0}]

# The outline was fixed at RTL freeze, so the die and the core are given figures. The core keeps
# a margin of whole sites and rows inside the die, centred.
lassign $die_size die_width die_height
lassign $core_size core_width core_height
set margin_x [expr {round(($die_width - $core_width) / 2.0 / $site_width) * $site_width}]
set margin_y [expr {floor(($die_height - $core_height) / 2.0 / $row_height) * $row_height}]
if {$margin_x < 0.8 * $die_margin || $margin_y < 0.8 * $die_margin} {
    error "core $core_width x $core_height leaves margins of $margin_x and $margin_y um"
}
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "floorplan: cells %.0f um2 with scan flops, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1000.0}]
set core_y0 [expr {[$core yMin] / 1000.0}]
set core_x1 [expr {[$core xMax] / 1000.0}]
set core_y1 [expr {[$core yMax] / 1000.0}]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# macros by master
proc macros_of {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}
set reference [macros_of $block RM_IHPSG13_2P_512x32_c2_bm_bist]
set capture [macros_of $block RM_IHPSG13_1P_512x32_c2_bm_bist]
if {[llength $reference] != 4 || [llength $capture] != 2} {
    error "expected 4 reference and 2 capture macros, found [llength $reference] and [llength $capture]"
}
set reference_master [$db findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set capture_master [$db findMaster RM_IHPSG13_1P_512x32_c2_bm_bist]
set reference_width [expr {[$reference_master getWidth] / 1000.0}]
set reference_height [expr {[$reference_master getHeight] / 1000.0}]
set capture_width [expr {[$capture_master getWidth] / 1000.0}]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]

proc snap {value origin pitch} {
    return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# reference block at the north edge. The pins are on the macro's bottom edge, so the upper row
# stays R0 and the lower row is mirrored to MX, and all four face the channel between the rows.
set upper_y [snap [expr {$core_y1 - $reference_height}] $core_y0 $row_height]
if {$upper_y + $reference_height > $core_y1} { set upper_y [expr {$upper_y - $row_height}] }
set lower_y [snap [expr {$upper_y - $reference_row_channel - $reference_height}] $core_y0 $row_height]
set left_x [snap [expr {$centre_x - $reference_column_gap / 2.0 - $reference_width}] $core_x0 $site_width]
set right_x [snap [expr {$centre_x + $reference_column_gap / 2.0}] $core_x0 $site_width]
foreach name $reference x [list $left_x $right_x $left_x $right_x] y [list $upper_y $upper_y $lower_y $lower_y] \
        orientation {R0 R0 MX MX} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# capture macros at the south edge, pins towards the core, either side of the clock and ring gap
set capture_left_x [snap [expr {$centre_x - $capture_gap / 2.0 - $capture_width}] $core_x0 $site_width]
set capture_right_x [snap [expr {$centre_x + $capture_gap / 2.0}] $core_x0 $site_width]
foreach name $capture x [list $capture_left_x $capture_right_x] {
    place_macro -macro_name $name -location [list $x $core_y0] -orientation MX
}

# keep-out around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# macro legality
set boxes {}
set manufacturing_grid [[$db getTech] getManufacturingGrid]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid} {
        error "macro [$inst getName] is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            error "macros [$inst getName] and $other overlap"
        }
    }
    lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $inst setPlacementStatus FIRM
}

# pins by side
proc port_names {args} {
    set names {}
    foreach port [get_ports {*}$args] { lappend names [get_full_name $port] }
    return [lsort -dictionary $names]
}
set lane_i [concat [lrange [port_names lane_i_data*] 0 5] lane_i_clk [lrange [port_names lane_i_data*] 6 end] \
    lane_i_marker rst_lane_i_n]
set lane_q [concat [lrange [port_names lane_q_data*] 0 5] lane_q_clk [lrange [port_names lane_q_data*] 6 end] \
    lane_q_marker rst_lane_q_n]
set transmit [concat [port_names tx_symbol*] tx_marker tx_valid tx_clk rst_tx_n]
set decision [concat [port_names dec_soft_i*] dec_valid dec_ready [port_names dec_soft_q*]]
set south [concat [port_names scan_in*] [port_names ring_in_data*] ring_in_frame rst_ring_n ring_clk \
    clk_core rst_core_n scan_en ring_out_frame [port_names ring_out_data*] [port_names scan_out*]]

set placed [concat $lane_i $lane_q $transmit $decision $south]
foreach name [port_names *] {
    if {$name ni $placed} { error "port $name has no side" }
}

proc span {from to} { return [format "%.2f-%.2f" $from $to] }
set_io_pin_constraint -group -order -pin_names $lane_i \
    -region left:[span [expr {$core_y0 + 0.55 * $core_height}] [expr {$core_y0 + 0.75 * $core_height}]]
set_io_pin_constraint -group -order -pin_names $lane_q \
    -region left:[span [expr {$core_y0 + 0.25 * $core_height}] [expr {$core_y0 + 0.45 * $core_height}]]
set_io_pin_constraint -group -order -pin_names $transmit \
    -region top:[span [expr {$centre_x - $reference_column_gap / 2.0}] [expr {$centre_x + $reference_column_gap / 2.0}]]
set_io_pin_constraint -group -order -pin_names $decision \
    -region right:[span [expr {$core_y0 + 0.4 * $core_height}] [expr {$core_y0 + 0.6 * $core_height}]]
set_io_pin_constraint -group -order -pin_names $south \
    -region bottom:[span [expr {$centre_x - $capture_gap / 2.0}] [expr {$centre_x + $capture_gap / 2.0}]]
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2

write_db $build_dir/2_floorplan.odb
