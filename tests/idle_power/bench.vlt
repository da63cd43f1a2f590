`verilator_config
coverage_off -file "*tb/*"
coverage_off -file "*_pkg.sv"
coverage_off -file "*power_window.sv"
coverage_off -file "*cells.v"
coverage_off -file "*sg13g2_sram*"
