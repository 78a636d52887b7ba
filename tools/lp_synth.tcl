source $::env(FLOW_SETTINGS)

# LIBRARIES
read_liberty {*}$cell_libraries
read_liberty {*}$macro_libraries
read_lef $tech_lef
read_lef {*}$cell_lefs
read_lef {*}$macro_lefs
set_dont_use $dont_use_cells
set_thread_count $::env(THREADS)

# DESIGN
read_rtl -top pershore_fpc {*}$::env(RTL_FILES)

# Registers keep their names and polarity, so the scan swap, the synchronizer query and the
# equivalence check all see the registers of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_layout_estimate -figures [list leak_price $slvt_leak_price]

# Every clock gate of the low-power layout is an instance of the project's wrapper, whose test
# enable is tied to test_mode. An inferred gate would have its test enable tied off.
set_clock_gating -off

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC)

# BUILD
file mkdir $::env(STAGES)
synthesize -effort $synthesis_effort -stages $::env(STAGES)

# RESULTS
report_results > $::env(REPORTS)/synth_results.txt
report_cell_usage > $::env(REPORTS)/synth_cells.txt
report_checks -path_count 10 > $::env(REPORTS)/synth_timing.txt
write_register_record $::env(REPORTS)/synth_registers.txt
write_netlist $::env(NETLIST)
