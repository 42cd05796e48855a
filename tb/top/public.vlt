`verilator_config
// Unit ports read by the scoreboard
public_flat_rd -module "uad_link_group" -var "locked"
public_flat_rd -module "uad_chan" -var "tap_*"
public_flat_rd -module "uad_chan" -var "backlog"
public_flat_rd -module "uad_chan" -var "overflow_event"
public_flat_rd -module "uad_corr_array" -var "start"
public_flat_rd -module "uad_corr_array" -var "done"
public_flat_rd -module "uad_corr_array" -var "res_*"
public_flat_rd -module "uad_combiner" -var "met_*"
public_flat_rd -module "uad_resolver" -var "start"
public_flat_rd -module "uad_resolver" -var "done"
public_flat_rd -module "uad_resolver" -var "seq"
public_flat_rd -module "uad_resolver" -var "lvl_*"
public_flat_rd -module "uad_regfile" -var "cmd_*"
public_flat_rd -module "uad_regfile" -var "rsp_*"
public_flat_rd -module "uad_regfile" -var "rst_core_n"
public_flat_rd -module "uad_link_rx" -var "locked"
public_flat_rd -module "uad_sequencer" -var "subframe_start"
public_flat_rd -module "uad_sequencer" -var "seq"
public_flat_rd -module "uad_sequencer" -var "process_copy_done"
public_flat_rd -module "uad_sequencer" -var "process_copy"
public_flat_rd -module "uad_sequencer" -var "collect_running"
public_flat_rd -module "uad_sequencer" -var "report_clear"
public_flat_rd -module "uad_sequencer" -var "proc_seq"
public_flat_rd -module "uad_sequencer" -var "hdr_we"
public_flat_rd -module "uad_resolver" -var "rep_we"
public_flat_rd -module "uad_resolver" -var "rep_carrier"
public_flat_rd -module "uad_resolver" -var "rep_code"
public_flat_rd -module "uad_sequencer" -var "hdr_ready"
public_flat_rd -module "uad_resolver" -var "rep_ready"
public_flat_rd -module "uad_clock_watch" -var "domain_rst_n"
public_flat_rd -module "uad_usb_bridge" -var "reads_open"
public_flat_rd -module "uad_cdc_fifo" -var "wr_valid"
public_flat_rd -module "uad_cdc_fifo" -var "wr_ready"
