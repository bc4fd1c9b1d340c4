{
 "top": "sbu_part",
 "files": [
  "rtl/common/sbu_pkg.sv",
  "rtl/common/sbu_exp_table_pkg.sv",
  "rtl/common/bf16_prod.sv",
  "rtl/common/cell_clock_gate.sv",
  "rtl/common/cell_clock_mux.sv",
  "rtl/common/cell_reset_sync.sv",
  "rtl/common/cell_sync2.sv",
  "rtl/common/fp32_add.sv",
  "rtl/common/fp32_bf16_mul.sv",
  "rtl/common/fp32_mul.sv",
  "rtl/common/fp32_mul_core.sv",
  "rtl/common/march_engine.sv",
  "rtl/common/pexp.sv",
  "rtl/common/rf_64x64.sv",
  "rtl/common/sram_256x128.sv",
  "rtl/common/sram_256x64.sv",
  "rtl/common/sram_64x256.sv",
  "rtl/part/bc_in.sv",
  "rtl/part/bist_part.sv",
  "rtl/part/delay_line.sv",
  "rtl/part/delay_reg.sv",
  "rtl/part/dk_update.sv",
  "rtl/part/dq_partial.sv",
  "rtl/part/grad_scalar.sv",
  "rtl/part/kv_store.sv",
  "rtl/part/pair_sum.sv",
  "rtl/part/pq_out.sv",
  "rtl/part/sbu_part.sv",
  "rtl/part/score.sv",
  "rtl/part/slot_fifo.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.833,
   "target_ns": 0.833
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "sbu_tb",
  "files": [
   "rtl/top/axi_regs.sv",
   "rtl/top/bcast.sv",
   "rtl/top/bist_top.sv",
   "rtl/top/clk_div.sv",
   "rtl/top/coord_in.sv",
   "rtl/top/coord_queue.sv",
   "rtl/top/dq_acc.sv",
   "rtl/top/part_link.sv",
   "rtl/top/res_out.sv",
   "rtl/top/row_in.sv",
   "rtl/top/rst_sync.sv",
   "rtl/top/sbu.sv",
   "rtl/top/slot_sched.sv",
   "rtl/top/stream_rx.sv",
   "rtl/top/tap.sv",
   "rtl/top/tile_in.sv",
   "tb/sbu_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "instance": "dut.u_part0",
  "plusargs": [
   "+test=workload +case=workload +lanes=4",
   "+test=same_key +case=same_key +fault=21,165,100 +lanes=4",
   "+test=bubbles +case=random_a +seed=1 +fault=42,45,33 +bist=tap",
   "+test=sparse +case=sparse +seed=2 +fault=38,35,12",
   "+test=stalls +case=random_b +seed=3",
   "+test=axi +case=scaled +seed=4 +fault=43,240,5",
   "+test=resets +case=small +seed=5 +fault=14,43,200",
   "+test=tap +case=small +seed=6 +fault=40,166,64 +bist=tap",
   "+test=bist +case=small +seed=7",
   "+test=fault +case=small +seed=8 +fault=46,49,77,0",
   "+test=corners +case=corners +seed=9 +fault=0,187,76"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/sbu_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x256",
  "fakeregfile_64x64",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/sbu_part_flow.sdc"
  ]
 },
 "goal": {
  "figure": "bench_coord_rate",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
