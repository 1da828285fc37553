{
  "top": "vlsu_slice",
  "files": [
    "build/eco/src/rtl/vlsu_pkg.sv",
    "build/eco/src/rtl/vlsu_switch.sv",
    "build/eco/src/rtl/vlsu_sync.sv",
    "build/eco/src/rtl/vlsu_clock_gate.sv",
    "build/eco/src/rtl/vlsu_sram.sv",
    "build/eco/src/rtl/vlsu_address.sv",
    "build/eco/src/rtl/vlsu_lane_queue.sv",
    "build/eco/src/rtl/vlsu_lane_net.sv",
    "build/eco/src/rtl/vlsu_bank_net.sv",
    "build/eco/src/rtl/vlsu_bank.sv",
    "build/eco/src/rtl/vlsu_collect.sv",
    "build/eco/src/rtl/vlsu_slice.sv"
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
      "build/eco/src/rtl/vlsu_route_complete.sv",
      "build/eco/src/rtl/vlsu_route_level16.sv",
      "build/eco/src/rtl/vlsu_route_level8.sv",
      "build/eco/src/rtl/vlsu_route_level4.sv",
      "build/eco/src/rtl/vlsu_middle_net.sv",
      "build/eco/src/rtl/vlsu_center.sv",
      "build/eco/src/rtl/vlsu_reset.sv",
      "build/eco/src/rtl/vlsu_channel.sv",
      "build/eco/src/rtl/vlsu_credit.sv",
      "build/eco/src/rtl/vlsu_scoreboard.sv",
      "build/eco/src/rtl/vlsu_response.sv",
      "build/eco/src/rtl/vlsu.sv",
      "build/eco/src/model/vlsu_model.sv",
      "build/eco/src/tb/vlsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
  "model": "build/eco/src/model/vlsu_model.sv",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vlsu_slice/config.mk",
    "sdc": [
      "constraints/vlsu_slice.sdc"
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
