{
  "top": "rancagua_bit",
  "files": [
    "rtl/rbit_pkg.sv",
    "rtl/macros/fakeregfile_32x46.sv",
    "rtl/macros/fakeregfile_64x64.sv",
    "rtl/macros/fakeregfile_128x64.sv",
    "rtl/rbit_sync.sv",
    "rtl/rbit_reset_sync.sv",
    "rtl/rbit_clock_gate.sv",
    "rtl/rbit_rf_32x46.sv",
    "rtl/rbit_rf_64x64.sv",
    "rtl/rbit_rf_128x64.sv",
    "rtl/rbit_async_fifo.sv",
    "rtl/rbit_irq.sv",
    "rtl/rbit_stream_tx.sv",
    "rtl/rbit_stream_rx.sv",
    "rtl/rbit_read_engine.sv",
    "rtl/rbit_rob.sv",
    "rtl/rbit_read_path.sv",
    "rtl/rbit_wr_splitter.sv",
    "rtl/rbit_wr_id_table.sv",
    "rtl/rbit_wr_record.sv",
    "rtl/rbit_wr_beat_issue.sv",
    "rtl/rbit_wr_port_stage.sv",
    "rtl/rbit_write_engine.sv",
    "rtl/rbit_write_path.sv",
    "rtl/rbit_edge.sv",
    "rtl/rbit_ahb_regs.sv",
    "rtl/rbit_fabric_ports.sv",
    "rtl/rancagua_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "bus_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "bus_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rbit_tb",
    "files": [
      "tb/rbit_tb_pkg.sv",
      "tb/rbit_valid_check.sv",
      "tb/rbit_fabric.sv",
      "tb/rbit_noc_axi.sv",
      "tb/rbit_axis_sink.sv",
      "tb/rbit_axis_source.sv",
      "tb/rbit_ahb_master.sv",
      "tb/rbit_model.sv",
      "tb/rbit_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 14,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors +seed=3",
      "+test=ahb +seed=4",
      "+test=streams +seed=5",
      "+test=irq +seed=6",
      "+test=fabric_reset +seed=7",
      "+test=bus_reset +seed=8",
      "+test=reset_sweep +seed=9",
      "+test=edge_invert +seed=10",
      "+test=slow +seed=11 +fabric_ns=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rbit_model.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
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
    "figure": "bench_read_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
