{
  "top": "tte_top",
  "files": [
    "rtl/common/*.v",
    "rtl/pipe/*.v",
    "rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tte_tb",
    "files": [
      "model/tte_model.sv",
      "tb/tte_packets.sv",
      "tb/tte_control_if.sv",
      "tb/tte_bench.sv",
      "tb/tte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/hash_vectors.txt"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=formats",
      "+test=checksums",
      "+test=table +sram_flip_match=5a5a1234 +sram_flip_mask=2000000000000000000000000000000000000000000000000000000000 +sram_flip2_match=13579bdf +sram_flip2_mask=41000000000814005e",
      "+test=stalls",
      "+test=credits",
      "+test=regport",
      "+test=resets",
      "+test=handshake",
      "+test=mbist +sram_stuck=u_pipe1.u_buffer.g_payload[3].,u_pipe3.u_buffer.g_record[0].,g_bank[5]. +sram_stuck_bit=5 +sram_stuck_value=1 +sram_stuck_from_ns=2500 +mbist_faulty=13,38,45 +sram_stuck_all_from_ns=5000",
      "+test=line_rate",
      "+test=workload",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tte_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "tte_pipe"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
