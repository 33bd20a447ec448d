# what both speed bins' configurations share: the design, the built files, the macro, the scan
# insertion, the crossings and the allowed items; each bin's file adds its modes with the core
# clock's period and its own goal on it
design = "design.json"
patience = 3

# the flow's build folder; make signoff passes its own (make's FLOW) with -D flow=...
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[[macro]]
name = "fakeram_256x64"

# scan: SDFH flops replace the functional flops after the floorplan, and the chains are stitched
# after global placement; the RTL has the ports, with scan_out tied low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# crossings between clk and hclk, and the asynchronous BIST start pin; clk and hclk are timed
# together in shift mode, where the tester drives both with one waveform
[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
modes = ["func", "bist"]
reason = "outside pin from the chip's test controller, taken in by u_mbist.u_start_sync"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset_q*", "u_ahb.hreset_q*"]
modes = ["func", "bist"]
reason = "each domain's reset flag, seen by the other through u_ahb.u_core_reset_sync and u_ahb.u_hreset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.ctrl_q*"]
modes = ["func", "bist"]
reason = "quasi-static BTB and OTA enables, through u_ahb.u_enable_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_handshake.request_q*", "u_ahb.u_handshake.acknowledge_q*"]
modes = ["func", "bist"]
reason = "four-phase command handshake, request and acknowledge each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_handshake.dst_data*", "u_ahb.u_handshake.accepted_q*"]
modes = ["func", "bist"]
reason = "command payload and its verdict, held stable while the synchronized request or acknowledge is high"

# the status sources of u_ahb.u_status_sync are plain registers of the core domain, each
# read through its own two-stage synchronizer; the fail bits are stable while done is high
[[crossing]]
scheme = "synchroniser"
from = ["u_flush.*", "u_mbist.*"]
to = ["u_ahb.u_status_sync.*"]
modes = ["func", "bist"]
reason = "busy, done and fail status of the core, read live by the AHB slave"

[[allow]]
what = "unread_input"
names = ["train_hit", "train_way*", "fetch_addr[0]", "train_pc[0]", "train_target[0]", "htrans[0]", "hwdata[2]",
  "hwdata[3]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]",
  "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]",
  "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]",
  "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "train_hit and train_way are hints that the trainer does not need, since its probe reads the set; bit 0 of the fetch, branch and target addresses is not used, since branches sit on halfwords; htrans[0] only tells NONSEQ from SEQ, which the slave treats alike; the register map has writable fields in hwdata[1:0] and [8:4] only"

[[allow]]
what = "constant_output"
names = ["hrdata[16]", "hrdata[17]", "hrdata[19]", "hrdata[21]", "hrdata[23]", "hrdata[24]", "hrdata[26]",
  "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[31]", "pred_target0[0]", "pred_target1[0]"]
reason = "no register of the map has a field in these bits of hrdata, and the ID word 0x4254_4231 has them at zero; bit 0 of a predicted target is zero, since branches sit on halfwords"

[[allow]]
what = "latch"
names = ["scan_lockup_7"]
reason = "lockup latch of scan chain 7, added by the flow between the core clock's last register and the fabric clock's first, so that the fabric's register gets its hold time in shift mode"

# the update-path bench: exact predictions and train_ready in every cycle, with the buffer filled,
# pushes beside and onto pending entries, and trainings whose issue order shows at the ports
[[extra_bench]]
top = "alaotra_btb_update_tb"
files = ["tb/alaotra_btb_update_tb.sv"]
plusargs = ["+test=order", "+test=coalesce", "+test=ota", "+test=mix", "+test=fill", "+test=fill +seed=2",
  "+test=fill +seed=3", "+test=region"]
