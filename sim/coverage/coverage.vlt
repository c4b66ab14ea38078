`verilator_config

// line coverage is counted on the RTL only
coverage_off -file "sim/*"
