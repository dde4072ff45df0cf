# Synthesis of the block for the flow, run by gatesyn

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set results $::env(SYNTH_DIR)

# Libraries, slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# Cells kept out of the netlist
# Scan flops come in after the floorplan, and the pads only belong to a chip.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Registers pair by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer sg13g2_buf_1
set_thread_count $::env(SYNTH_THREADS)

# Design
read_rtl -top $::env(DESIGN_NAME) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize
report_results
write_netlist $results/1_2_yosys.v
