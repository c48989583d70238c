{
  "top": "waterton_dtm",
  "files": [
    "rtl/dtm_pkg.sv",
    "rtl/dtm_chmap.sv",
    "rtl/dtm_clock_mux.sv",
    "rtl/dtm_clocks.sv",
    "rtl/dtm_config.sv",
    "rtl/dtm_divider.sv",
    "rtl/dtm_drain.sv",
    "rtl/dtm_egress.sv",
    "rtl/dtm_free_list.sv",
    "rtl/dtm_hold_ring.sv",
    "rtl/dtm_ingress.sv",
    "rtl/dtm_links.sv",
    "rtl/dtm_payload.sv",
    "rtl/dtm_payload_bank.sv",
    "rtl/dtm_queue.sv",
    "rtl/dtm_read_arbiter.sv",
    "rtl/dtm_regfile_64x64.sv",
    "rtl/dtm_rsp_port.sv",
    "rtl/dtm_sched.sv",
    "rtl/dtm_skid.sv",
    "rtl/dtm_sram_256x128.sv",
    "rtl/dtm_sram_256x32.sv",
    "rtl/dtm_sync.sv",
    "rtl/dtm_tick.sv",
    "rtl/dtm_xfifo.sv",
    "rtl/waterton_dtm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_800",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_800_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_400_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_200_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "waterton_dtm_tb",
    "files": [
      "tb/dtm_tb_pkg.sv",
      "tb/dtm_tb_ingress.sv",
      "tb/dtm_tb_egress.sv",
      "tb/dtm_tb_response.sv",
      "tb/dtm_tb_phase.sv",
      "tb/dtm_tb_tests.sv",
      "tb/waterton_dtm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=tuning",
      "+test=budget",
      "+test=config",
      "+test=resets +seed=3",
      "+test=align +seed=4",
      "+test=backpressure +seed=5",
      "+test=oversubscribe +seed=6",
      "+test=buffer +seed=7",
      "+test=random +seed=8",
      "+test=overlap +seed=9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dtm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
