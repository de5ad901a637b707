set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return $names
}

proc span {edge low high} {
    format "%s:%.2f-%.2f" $edge $low $high
}

# the curve macro row covers the south part of both side edges
set curve_height [expr {double([[[ord::get_db] findMaster fakeram7_64x256] getHeight]) / $dbu}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set side_low [expr {$core_bottom + $curve_height + 4.0}]
set side_high [expr {$height - 4.0}]

# north centre: pixel input, clock and reset
set_io_pin_constraint -pin_names [port_names {clk_core rst_n}] -region [span top [expr {0.48 * $width}] [expr {0.52 * $width}]]
set_io_pin_constraint -pin_names [port_names {pix_in_*}] -region [span top [expr {0.35 * $width}] [expr {0.65 * $width}]]

# south centre: pixel output, between the curve banks
set_io_pin_constraint -pin_names [port_names {pix_out_*}] -region [span bottom [expr {0.44 * $width}] [expr {0.56 * $width}]]

# west: register file and light source
set_io_pin_constraint -pin_names [port_names {pclk presetn apb_*}] -region [span left [expr {0.5 * ($side_low + $side_high)}] $side_high]
set_io_pin_constraint -pin_names [port_names {ls_*}] -region [span left $side_low [expr {0.5 * ($side_low + $side_high)}]]

# east: test
set_io_pin_constraint -pin_names [port_names {scan_*}] -region [span right $side_low $side_high]

place_pins -hor_layers M4 -ver_layers M5
