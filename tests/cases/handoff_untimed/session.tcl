# Reads gated.v on the kit's Liberty with the mode file named by SDC, and
# lists the register data pins that the hand-off's read-back finds untimed.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach library {asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz} {
  read_liberty $library_dir/$library
}
read_verilog $::env(CASE_DIR)/gated.v
link_design gated
read_sdc $::env(SDC)
set_input_delay 500 -clock CORE_CLK [get_ports {scan_en enable scan_in d}]
set_output_delay 500 -clock CORE_CLK [get_ports {q p}]
set_propagated_clock [all_clocks]
source $::env(ROOT)/flow/handoff_slack.tcl
puts "untimed: [join [lsort [untimed_register_pins]] { }]"
