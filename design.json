{
  "top": "bvh_emitter",
  "files": ["rtl/bvh_pkg.sv", "rtl/bvh_sync.sv", "rtl/bvh_clock_gate.sv", "rtl/bvh_sram_256x256.sv", "rtl/bvh_sram_64x256.sv",
            "rtl/bvh_surface_area.sv", "rtl/bvh_ingest.sv", "rtl/bvh_node_buffer.sv", "rtl/bvh_task_queue.sv",
            "rtl/bvh_context.sv", "rtl/bvh_collapse.sv", "rtl/bvh_quantizer.sv", "rtl/bvh_assembler.sv", "rtl/bvh_engine.sv",
            "rtl/bvh_output_fifo.sv", "rtl/bvh_axi_writer.sv", "rtl/bvh_config_ring.sv", "rtl/bvh_core_control.sv",
            "rtl/bvh_emitter.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
             {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "bvh_tb",
            "files": ["tb/bvh_tb_axi_slave.sv", "tb/bvh_tb_ring_monitor.sv", "tb/bvh_tb.sv"],
            "inc": [], "data": ["tests/cases"], "seconds": 40, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=full_nodes", "+test=small", "+test=bad_treelets",
                         "+test=malformed", "+test=extremes", "+test=boundary", "+test=stalls",
                         "+test=slverr", "+test=core_reset,reset_edges", "+test=ring_reset,ring_reset_enable",
                         "+test=reenable"]},
  "spec": "doc/specification.rst",
  "model": "model/bvh_model.py",
  "macros": ["fakeram7_256x256", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/bvh.sdc"]},
  "goal": {"figure": "node_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
