include = "signoff/celle_d2d.limits.toml"
design = "design.json"
# the flat top's timing audit ran past the default hour in its first whole run
patience = 3

[files]
synth = "build/celle_d2d/synth.v"
def = "build/celle_d2d/final.def"
gds = "build/celle_d2d/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/celle_d2d_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/celle_d2d_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "d2d_link"
lef = "build/d2d_link/views/d2d_link.lef"
gds = "build/d2d_link/final.gds"
lib = { slow = "build/d2d_link/views/d2d_link_ss.lib", typical = "build/d2d_link/views/d2d_link_tt.lib", fast = "build/d2d_link/views/d2d_link_ff.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement; the functional mode holds scan_en at 0"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_req"]
reason = "the register port's request comes from the requester's clock, one bit of a four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["cfg_write", "cfg_addr", "cfg_wdata"]
reason = "the requester holds the fields from before cfg_req rises until cfg_ack is seen, and they are sampled only after the cfg_req synchroniser"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
reason = "core_rst_n is asserted asynchronously and released through its reset synchroniser, then sent to the partitions through equal register stages"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "every register field of the map lies in bits 11:0, so the upper write data bits reach no register and synthesis drops them"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["phy*_rx_rst_n", "phy*_tx_rst_n"]
reason = "the physical layer's resets pass straight to each partition's pins, with no flip-flop at the top; the partition's reset synchronisers release them, which the partition's own sign-off checks as reset crossings"

# supply feed points, written by scripts/power_sources.py
[power]
sources.VDD = [["M7", 2.272, 20.0], ["M7", 2.272, 60.0], ["M7", 2.272, 100.0], ["M7", 2.272, 140.0], ["M7", 2.272, 180.0], ["M7", 45.472, 20.0], ["M7", 45.472, 60.0], ["M7", 45.472, 100.0], ["M7", 45.472, 140.0], ["M7", 45.472, 180.0], ["M7", 88.672, 20.0], ["M7", 88.672, 60.0], ["M7", 88.672, 100.0], ["M7", 88.672, 140.0], ["M7", 88.672, 180.0], ["M7", 131.872, 20.0], ["M7", 131.872, 60.0], ["M7", 131.872, 100.0], ["M7", 131.872, 140.0], ["M7", 131.872, 180.0], ["M7", 175.072, 20.0], ["M7", 175.072, 60.0], ["M7", 175.072, 100.0], ["M7", 175.072, 140.0], ["M7", 175.072, 180.0], ["M7", 218.272, 20.0], ["M7", 218.272, 60.0], ["M7", 218.272, 100.0], ["M7", 218.272, 140.0], ["M7", 218.272, 180.0], ["M7", 261.472, 20.0], ["M7", 261.472, 60.0], ["M7", 261.472, 100.0], ["M7", 261.472, 140.0], ["M7", 261.472, 180.0], ["M7", 304.672, 20.0], ["M7", 304.672, 60.0], ["M7", 304.672, 100.0], ["M7", 304.672, 140.0], ["M7", 304.672, 180.0], ["M7", 347.872, 20.0], ["M7", 347.872, 60.0], ["M7", 347.872, 100.0], ["M7", 347.872, 140.0], ["M7", 347.872, 180.0], ["M7", 391.072, 20.0], ["M7", 391.072, 60.0], ["M7", 391.072, 100.0], ["M7", 391.072, 140.0], ["M7", 391.072, 180.0], ["M7", 434.272, 20.0], ["M7", 434.272, 60.0], ["M7", 434.272, 100.0], ["M7", 434.272, 140.0], ["M7", 434.272, 180.0], ["M7", 477.472, 20.0], ["M7", 477.472, 60.0], ["M7", 477.472, 100.0], ["M7", 477.472, 140.0], ["M7", 477.472, 180.0], ["M7", 520.672, 20.0], ["M7", 520.672, 60.0], ["M7", 520.672, 100.0], ["M7", 520.672, 140.0], ["M7", 520.672, 180.0], ["M7", 563.872, 20.0], ["M7", 563.872, 60.0], ["M7", 563.872, 100.0], ["M7", 563.872, 140.0], ["M7", 563.872, 180.0], ["M7", 607.072, 20.0], ["M7", 607.072, 60.0], ["M7", 607.072, 100.0], ["M7", 607.072, 140.0], ["M7", 607.072, 180.0], ["M7", 650.272, 20.0], ["M7", 650.272, 60.0], ["M7", 650.272, 100.0], ["M7", 650.272, 140.0], ["M7", 650.272, 180.0], ["M7", 693.472, 20.0], ["M7", 693.472, 60.0], ["M7", 693.472, 100.0], ["M7", 693.472, 140.0], ["M7", 693.472, 180.0], ["M7", 736.672, 20.0], ["M7", 736.672, 60.0], ["M7", 736.672, 100.0], ["M7", 736.672, 140.0], ["M7", 736.672, 180.0], ["M7", 779.872, 20.0], ["M7", 779.872, 60.0], ["M7", 779.872, 100.0], ["M7", 779.872, 140.0], ["M7", 779.872, 180.0], ["M7", 823.072, 20.0], ["M7", 823.072, 60.0], ["M7", 823.072, 100.0], ["M7", 823.072, 140.0], ["M7", 823.072, 180.0], ["M7", 866.272, 20.0], ["M7", 866.272, 60.0], ["M7", 866.272, 100.0], ["M7", 866.272, 140.0], ["M7", 866.272, 180.0]]
sources.VSS = [["M7", 2.944, 20.0], ["M7", 2.944, 60.0], ["M7", 2.944, 100.0], ["M7", 2.944, 140.0], ["M7", 2.944, 180.0], ["M7", 46.144, 20.0], ["M7", 46.144, 60.0], ["M7", 46.144, 100.0], ["M7", 46.144, 140.0], ["M7", 46.144, 180.0], ["M7", 89.344, 20.0], ["M7", 89.344, 60.0], ["M7", 89.344, 100.0], ["M7", 89.344, 140.0], ["M7", 89.344, 180.0], ["M7", 132.544, 20.0], ["M7", 132.544, 60.0], ["M7", 132.544, 100.0], ["M7", 132.544, 140.0], ["M7", 132.544, 180.0], ["M7", 175.744, 20.0], ["M7", 175.744, 60.0], ["M7", 175.744, 100.0], ["M7", 175.744, 140.0], ["M7", 175.744, 180.0], ["M7", 218.944, 20.0], ["M7", 218.944, 60.0], ["M7", 218.944, 100.0], ["M7", 218.944, 140.0], ["M7", 218.944, 180.0], ["M7", 262.144, 20.0], ["M7", 262.144, 60.0], ["M7", 262.144, 100.0], ["M7", 262.144, 140.0], ["M7", 262.144, 180.0], ["M7", 305.344, 20.0], ["M7", 305.344, 60.0], ["M7", 305.344, 100.0], ["M7", 305.344, 140.0], ["M7", 305.344, 180.0], ["M7", 348.544, 20.0], ["M7", 348.544, 60.0], ["M7", 348.544, 100.0], ["M7", 348.544, 140.0], ["M7", 348.544, 180.0], ["M7", 391.744, 20.0], ["M7", 391.744, 60.0], ["M7", 391.744, 100.0], ["M7", 391.744, 140.0], ["M7", 391.744, 180.0], ["M7", 434.944, 20.0], ["M7", 434.944, 60.0], ["M7", 434.944, 100.0], ["M7", 434.944, 140.0], ["M7", 434.944, 180.0], ["M7", 478.144, 20.0], ["M7", 478.144, 60.0], ["M7", 478.144, 100.0], ["M7", 478.144, 140.0], ["M7", 478.144, 180.0], ["M7", 521.344, 20.0], ["M7", 521.344, 60.0], ["M7", 521.344, 100.0], ["M7", 521.344, 140.0], ["M7", 521.344, 180.0], ["M7", 564.544, 20.0], ["M7", 564.544, 60.0], ["M7", 564.544, 100.0], ["M7", 564.544, 140.0], ["M7", 564.544, 180.0], ["M7", 607.744, 20.0], ["M7", 607.744, 60.0], ["M7", 607.744, 100.0], ["M7", 607.744, 140.0], ["M7", 607.744, 180.0], ["M7", 650.944, 20.0], ["M7", 650.944, 60.0], ["M7", 650.944, 100.0], ["M7", 650.944, 140.0], ["M7", 650.944, 180.0], ["M7", 694.144, 20.0], ["M7", 694.144, 60.0], ["M7", 694.144, 100.0], ["M7", 694.144, 140.0], ["M7", 694.144, 180.0], ["M7", 737.344, 20.0], ["M7", 737.344, 60.0], ["M7", 737.344, 100.0], ["M7", 737.344, 140.0], ["M7", 737.344, 180.0], ["M7", 780.544, 20.0], ["M7", 780.544, 60.0], ["M7", 780.544, 100.0], ["M7", 780.544, 140.0], ["M7", 780.544, 180.0], ["M7", 823.744, 20.0], ["M7", 823.744, 60.0], ["M7", 823.744, 100.0], ["M7", 823.744, 140.0], ["M7", 823.744, 180.0], ["M7", 866.944, 20.0], ["M7", 866.944, 60.0], ["M7", 866.944, 100.0], ["M7", 866.944, 140.0], ["M7", 866.944, 180.0]]
