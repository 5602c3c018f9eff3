include = "signoff/ase_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ase_top/synth/1_synth.v"
odb = "build/ase_top/final/6_final.odb"
gds = "build/ase_top/final/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# the hardened partition, placed four times, with the views written from its routed database
[[macro]]
name = "ase_part"
lef = "build/ase_part/views/ase_part.lef"
gds = "build/ase_part/9_final.gds"
lib = { slow = "build/ase_part/views/ase_part_slow.lib", typical = "build/ase_part/views/ase_part_typ.lib", fast = "build/ase_part/views/ase_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ase_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ase_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_part*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis, through the partitions' own chains; the ports stand in the RTL with their outputs driven low, and the partitions' scan inputs are tied low there and read only by scan flops while scan_en is high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside reset pins, each released through its own two-stage synchronizer"

# shift is searched only while the chains are unstitched; once stitched, every register takes its scan input
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test mode bypasses both reset synchronizers, so the pins reach the registers and the reset-derived enables directly; the tester holds both resets inactive and still while it shifts"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
to = ["u_reg_port.u_request_sync.stage1"]
reason = "request of the register port, a level that stays high until the acknowledge has been seen, taken into the core by a two-stage ase_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.acknowledge"]
to = ["u_reg_port.u_ack_sync.stage1"]
reason = "acknowledge of the core, a level that stays high until the request has been seen to fall, taken into reg_clk by a two-stage ase_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_up"]
to = ["u_reg_port.u_up_sync.stage1"]
reason = "the register port's view of the core reset, a level that changes on reg_clk edges only and stays low for at least two reg_clk cycles after each core reset, taken back into the core by a two-stage ase_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_address", "u_reg_port.access_wdata", "u_reg_port.access_write"]
reason = "address, write data and write flag of an access (hold_address, hold_wdata and hold_write in the RTL), loaded only while the port is idle with the acknowledge low and then held until the access ends; the core reads them only under access_valid, which follows from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "read data, held in the core from the access until the request has fallen, and taken into reg_rdata only in the cycle in which the synchronized acknowledge ends the access"

# scan ports in functional mode: the flow times them at the core period, 40% of it outside
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.macro_pin]]
name = ["u_image.u_bank*.u_macro/A_DOUT*", "u_post.u_factors.u_macro/A_DOUT*"]
reason = "the platform's Liberty for both SRAMs gives A_DOUT a max_capacitance of 6.4e-14 pF, a unit slip for 0.064 pF that no driven net meets; the SDC holds these pins to 0.064 pF"

[[allow]]
what = "unread_input"
names = ["reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map has no writable field in bits 31:30, so these write data bits are ignored; bits 23:22 reach registers that synthesis keeps with the RTL's names"
