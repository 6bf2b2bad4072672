{
 "top": "pfv",
 "files": [
  "build/eco3/src/rtl/pfv_sync.sv",
  "build/eco3/src/rtl/pfv_rst_sync.sv",
  "build/eco3/src/rtl/pfv_icg.sv",
  "build/eco3/src/rtl/pfv_sram_dfa.sv",
  "build/eco3/src/rtl/pfv_sram_fbuf.sv",
  "build/eco3/src/rtl/pfv_sram_rgt.sv",
  "build/eco3/src/rtl/pfv_walker.sv",
  "build/eco3/src/rtl/pfv_rgt.sv",
  "build/eco3/src/rtl/pfv_fbuf.sv",
  "build/eco3/src/rtl/pfv_dispatch.sv",
  "build/eco3/src/rtl/pfv_lane.sv",
  "build/eco3/src/rtl/pfv_merge.sv",
  "build/eco3/src/rtl/pfv_ring_port.sv",
  "build/eco3/src/rtl/pfv_ring.sv",
  "build/eco3/src/rtl/pfv_mbist.sv",
  "build/eco3/src/rtl/pfv_tap.sv",
  "build/eco3/src/rtl/pfv.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0667,
   "target_ns": 1.0667
  },
  {
   "port": "ring_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  },
  {
   "port": "tck",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "pfv_tb",
  "files": [
   "build/eco3/src/tb/pfv_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=backpressure",
   "+test=records",
   "+test=framing +ram_stuck1=160:55:g_lane[3].u_lane.u_dfa.u_ram +ram_stuck0=250:120:g_lane[2].u_lane.u_dfa.u_ram +ram_bridge_and=66:31:g_lane[1].u_lane.u_dfa.u_ram,5:254:u_fbuf.g_bank[1].u_bank.u_ram,12:62:u_rgt.g_bank[0].u_bank.u_ram +ram_bridge_or=129:92:g_lane[0].u_lane.u_dfa.u_ram,57:31:u_fbuf.g_bank[0].u_bank.u_ram,101:25:u_rgt.g_bank[1].u_bank.u_ram",
   "+test=order",
   "+test=mix199",
   "+test=reset_core +status_reset +ram_stuck1=128:31:g_lane[4].u_lane.u_dfa.u_ram,100:41:u_rgt.g_bank[0].u_bank.u_ram +ram_stuck0=63:8:g_lane[3].u_lane.u_dfa.u_ram,37:50:u_rgt.g_bank[1].u_bank.u_ram +ram_bridge_and=37:6:g_lane[2].u_lane.u_dfa.u_ram +ram_bridge_or=210:126:g_lane[1].u_lane.u_dfa.u_ram",
   "+test=reset_ring +ram_stuck1=99:100:g_lane[1].u_lane.u_dfa.u_ram +ram_stuck0=181:3:g_lane[0].u_lane.u_dfa.u_ram +ram_bridge_and=12:63:g_lane[5].u_lane.u_dfa.u_ram,20:44:u_rgt.g_bank[1].u_bank.u_ram +ram_bridge_or=233:7:g_lane[4].u_lane.u_dfa.u_ram,77:33:u_rgt.g_bank[0].u_bank.u_ram +reset_short",
   "+test=reset_tap +ram_stuck1=255:127:g_lane[5].u_lane.u_dfa.u_ram,100:41:u_rgt.g_bank[0].u_bank.u_ram +ram_stuck0=85:50:g_lane[4].u_lane.u_dfa.u_ram,37:207:u_fbuf.g_bank[1].u_bank.u_ram +ram_bridge_and=0:0:g_lane[3].u_lane.u_dfa.u_ram +ram_bridge_or=170:77:g_lane[2].u_lane.u_dfa.u_ram +tap_update",
   "+test=ring +write_cut",
   "+test=mbist +ram_stuck1=129:64:g_lane[0].u_lane.u_dfa.u_ram,37:207:u_fbuf.g_bank[0].u_bank.u_ram +ram_stuck0=42:99:g_lane[5].u_lane.u_dfa.u_ram,100:41:u_rgt.g_bank[1].u_bank.u_ram +ram_bridge_and=211:13:g_lane[4].u_lane.u_dfa.u_ram +ram_bridge_or=255:0:g_lane[3].u_lane.u_dfa.u_ram +mbist_open",
   "+test=stale +ram_stuck1=150:90:g_lane[2].u_lane.u_dfa.u_ram +ram_stuck0=77:17:g_lane[1].u_lane.u_dfa.u_ram +ram_bridge_and=190:40:g_lane[0].u_lane.u_dfa.u_ram,60:200:u_fbuf.g_bank[0].u_bank.u_ram,33:57:u_rgt.g_bank[1].u_bank.u_ram +ram_bridge_or=1:111:g_lane[5].u_lane.u_dfa.u_ram,20:13:u_fbuf.g_bank[1].u_bank.u_ram,90:40:u_rgt.g_bank[0].u_bank.u_ram"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/pfv_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x256",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/pfv_func.sdc"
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
