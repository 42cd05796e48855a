`verilator_config
// Occupancy of the record crossing and of the per-link stages, for the full-rate figures
public_flat_rd -module "uad_cdc_fifo" -var "wr_count"
public_flat_rd -module "uad_cdc_fifo" -var "wr_seen_rd_gray"
public_flat_rd -module "uad_trace_stage" -var "slot_valid"
public_flat_rd -module "uad_trace_raw" -var "held"
// Drops at the probe's output queue, which a source that waits for room must never see
public_flat_rd -module "uad_trace_probe" -var "out_push"
public_flat_rd -module "uad_trace_probe" -var "out_full"
public_flat_rd -module "uad_sdram_writer" -var "busy"
// Capture state on both sides, for the snapshot checks
public_flat_rd -module "uad_trace" -var "state"
public_flat_rd -module "uad_sdram_writer" -var "state"
public_flat_rd -module "uad_sdram_writer" -var "d_is_arm"
