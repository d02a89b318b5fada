{
  "top": "plane_compressor",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_cell.sv",
    "rtl/pc_ahb_regs.sv",
    "rtl/pc_cdc_clear.sv",
    "rtl/pc_cdc_snapshot.sv",
    "rtl/pc_fabric.sv",
    "rtl/pc_control.sv",
    "rtl/pc_clear.sv",
    "rtl/pc_input.sv",
    "rtl/pc_ram_ports.sv",
    "rtl/pc_capture.sv",
    "rtl/pc_state_update.sv",
    "rtl/pc_lane.sv",
    "rtl/pc_packer.sv",
    "rtl/pc_offset.sv",
    "rtl/pc_merger.sv",
    "rtl/pc_output.sv",
    "rtl/pc_counters.sv",
    "rtl/plane_compressor.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9372, "target_ns": 0.9372},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "plane_compressor_tb",
    "files": ["tb/plane_compressor_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=same_bin +seed=2",
      "+test=gaps +seed=3",
      "+test=random_bins +seed=4",
      "+test=lengths +seed=5",
      "+test=stalls +seed=6",
      "+test=overflow +seed=7",
      "+test=clear +seed=8",
      "+test=resets +seed=9",
      "+test=vectors +seed=10",
      "+test=reset_edge +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/plane_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/plane_compressor_func.sdc", "constraints/plane_compressor_shift.sdc"]},
  "goal": {"figure": "same_bin_lane_cycles_per_item", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
