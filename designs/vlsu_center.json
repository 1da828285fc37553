{
  "top": "vlsu_center",
  "files": [
    "rtl/vlsu_pkg.sv",
    "rtl/vlsu_switch.sv",
    "rtl/vlsu_sync.sv",
    "rtl/vlsu_clock_gate.sv",
    "rtl/vlsu_sram.sv",
    "rtl/vlsu_route_complete.sv",
    "rtl/vlsu_route_level16.sv",
    "rtl/vlsu_route_level8.sv",
    "rtl/vlsu_route_level4.sv",
    "rtl/vlsu_middle_net.sv",
    "rtl/vlsu_center.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vlsu_tb",
    "files": [
      "rtl/vlsu_address.sv",
      "rtl/vlsu_lane_queue.sv",
      "rtl/vlsu_lane_net.sv",
      "rtl/vlsu_bank_net.sv",
      "rtl/vlsu_bank.sv",
      "rtl/vlsu_collect.sv",
      "rtl/vlsu_slice.sv",
      "rtl/vlsu_reset.sv",
      "rtl/vlsu_channel.sv",
      "rtl/vlsu_credit.sv",
      "rtl/vlsu_scoreboard.sv",
      "rtl/vlsu_response.sv",
      "tb/vlsu_center_shell.sv",
      "model/vlsu_model.sv",
      "tb/vlsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "defines": [
      "CENTER_BENCH"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=onebank",
      "+test=conflict +seed=1",
      "+test=conflict +seed=2",
      "+test=loops",
      "+test=config",
      "+test=fault",
      "+test=replay +queue_entries=20",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+5",
      "+test=mixed +seed=3",
      "+test=mixed +seed=4 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=start +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/vlsu_model.sv",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vlsu_center/config.mk",
    "sdc": [
      "constraints/vlsu_center.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
