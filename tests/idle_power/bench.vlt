`verilator_config
tracing_off -scope "bluestem_pcc_tb"
tracing_off -scope "bluestem_pcc_tb.*"
tracing_on -scope "bluestem_pcc_tb.dut*"
tracing_off -file "*cells.v"
tracing_off -file "*sg13g2_sram*"
