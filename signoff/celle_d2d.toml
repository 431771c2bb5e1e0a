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

# supply feed points, written by scripts/power_sources.py from the routed DEF
[power]
sources.VDD = [["M7", 4.876, 20.0], ["M7", 4.876, 60.0], ["M7", 4.876, 100.0], ["M7", 4.876, 140.0], ["M7", 4.876, 180.0], ["M7", 48.076, 20.0], ["M7", 48.076, 60.0], ["M7", 48.076, 100.0], ["M7", 48.076, 140.0], ["M7", 48.076, 180.0], ["M7", 91.276, 20.0], ["M7", 91.276, 60.0], ["M7", 91.276, 100.0], ["M7", 91.276, 140.0], ["M7", 91.276, 180.0], ["M7", 134.476, 20.0], ["M7", 134.476, 60.0], ["M7", 134.476, 100.0], ["M7", 134.476, 140.0], ["M7", 134.476, 180.0], ["M7", 177.676, 20.0], ["M7", 177.676, 60.0], ["M7", 177.676, 100.0], ["M7", 177.676, 140.0], ["M7", 177.676, 180.0], ["M7", 220.876, 20.0], ["M7", 220.876, 60.0], ["M7", 220.876, 100.0], ["M7", 220.876, 140.0], ["M7", 220.876, 180.0], ["M7", 264.076, 20.0], ["M7", 264.076, 60.0], ["M7", 264.076, 100.0], ["M7", 264.076, 140.0], ["M7", 264.076, 180.0], ["M7", 307.276, 20.0], ["M7", 307.276, 60.0], ["M7", 307.276, 100.0], ["M7", 307.276, 140.0], ["M7", 307.276, 180.0], ["M7", 350.476, 20.0], ["M7", 350.476, 60.0], ["M7", 350.476, 100.0], ["M7", 350.476, 140.0], ["M7", 350.476, 180.0], ["M7", 393.676, 20.0], ["M7", 393.676, 60.0], ["M7", 393.676, 100.0], ["M7", 393.676, 140.0], ["M7", 393.676, 180.0], ["M7", 436.876, 20.0], ["M7", 436.876, 60.0], ["M7", 436.876, 100.0], ["M7", 436.876, 140.0], ["M7", 436.876, 180.0], ["M7", 480.076, 20.0], ["M7", 480.076, 60.0], ["M7", 480.076, 100.0], ["M7", 480.076, 140.0], ["M7", 480.076, 180.0], ["M7", 523.276, 20.0], ["M7", 523.276, 60.0], ["M7", 523.276, 100.0], ["M7", 523.276, 140.0], ["M7", 523.276, 180.0], ["M7", 566.476, 20.0], ["M7", 566.476, 60.0], ["M7", 566.476, 100.0], ["M7", 566.476, 140.0], ["M7", 566.476, 180.0], ["M7", 609.676, 20.0], ["M7", 609.676, 60.0], ["M7", 609.676, 100.0], ["M7", 609.676, 140.0], ["M7", 609.676, 180.0], ["M7", 652.876, 20.0], ["M7", 652.876, 60.0], ["M7", 652.876, 100.0], ["M7", 652.876, 140.0], ["M7", 652.876, 180.0], ["M7", 696.076, 20.0], ["M7", 696.076, 60.0], ["M7", 696.076, 100.0], ["M7", 696.076, 140.0], ["M7", 696.076, 180.0], ["M7", 739.276, 20.0], ["M7", 739.276, 60.0], ["M7", 739.276, 100.0], ["M7", 739.276, 140.0], ["M7", 739.276, 180.0], ["M7", 782.476, 20.0], ["M7", 782.476, 60.0], ["M7", 782.476, 100.0], ["M7", 782.476, 140.0], ["M7", 782.476, 180.0], ["M7", 825.676, 20.0], ["M7", 825.676, 60.0], ["M7", 825.676, 100.0], ["M7", 825.676, 140.0], ["M7", 825.676, 180.0], ["M7", 868.876, 20.0], ["M7", 868.876, 60.0], ["M7", 868.876, 100.0], ["M7", 868.876, 140.0], ["M7", 868.876, 180.0]]
sources.VSS = [["M7", 0.976, 100.0], ["M7", 0.976, 140.0], ["M7", 0.976, 180.0], ["M7", 37.100, 20.0], ["M7", 37.100, 60.0], ["M7", 37.100, 100.0], ["M7", 37.100, 140.0], ["M7", 37.100, 180.0], ["M7", 80.300, 20.0], ["M7", 80.300, 60.0], ["M7", 80.300, 100.0], ["M7", 80.300, 140.0], ["M7", 80.300, 180.0], ["M7", 123.500, 20.0], ["M7", 123.500, 60.0], ["M7", 123.500, 100.0], ["M7", 123.500, 140.0], ["M7", 123.500, 180.0], ["M7", 166.700, 20.0], ["M7", 166.700, 60.0], ["M7", 166.700, 100.0], ["M7", 166.700, 140.0], ["M7", 166.700, 180.0], ["M7", 209.900, 20.0], ["M7", 209.900, 60.0], ["M7", 209.900, 100.0], ["M7", 209.900, 140.0], ["M7", 209.900, 180.0], ["M7", 253.100, 20.0], ["M7", 253.100, 60.0], ["M7", 253.100, 100.0], ["M7", 253.100, 140.0], ["M7", 253.100, 180.0], ["M7", 296.300, 20.0], ["M7", 296.300, 60.0], ["M7", 296.300, 100.0], ["M7", 296.300, 140.0], ["M7", 296.300, 180.0], ["M7", 339.500, 20.0], ["M7", 339.500, 60.0], ["M7", 339.500, 100.0], ["M7", 339.500, 140.0], ["M7", 339.500, 180.0], ["M7", 382.700, 20.0], ["M7", 382.700, 60.0], ["M7", 382.700, 100.0], ["M7", 382.700, 140.0], ["M7", 382.700, 180.0], ["M7", 425.900, 20.0], ["M7", 425.900, 60.0], ["M7", 425.900, 100.0], ["M7", 425.900, 140.0], ["M7", 425.900, 180.0], ["M7", 469.100, 20.0], ["M7", 469.100, 60.0], ["M7", 469.100, 100.0], ["M7", 469.100, 140.0], ["M7", 469.100, 180.0], ["M7", 512.300, 20.0], ["M7", 512.300, 60.0], ["M7", 512.300, 100.0], ["M7", 512.300, 140.0], ["M7", 512.300, 180.0], ["M7", 555.500, 20.0], ["M7", 555.500, 60.0], ["M7", 555.500, 100.0], ["M7", 555.500, 140.0], ["M7", 555.500, 180.0], ["M7", 598.700, 20.0], ["M7", 598.700, 60.0], ["M7", 598.700, 100.0], ["M7", 598.700, 140.0], ["M7", 598.700, 180.0], ["M7", 641.900, 20.0], ["M7", 641.900, 60.0], ["M7", 641.900, 100.0], ["M7", 641.900, 140.0], ["M7", 641.900, 180.0], ["M7", 685.100, 20.0], ["M7", 685.100, 60.0], ["M7", 685.100, 100.0], ["M7", 685.100, 140.0], ["M7", 685.100, 180.0], ["M7", 728.300, 20.0], ["M7", 728.300, 60.0], ["M7", 728.300, 100.0], ["M7", 728.300, 140.0], ["M7", 728.300, 180.0], ["M7", 771.500, 20.0], ["M7", 771.500, 60.0], ["M7", 771.500, 100.0], ["M7", 771.500, 140.0], ["M7", 771.500, 180.0], ["M7", 814.700, 20.0], ["M7", 814.700, 60.0], ["M7", 814.700, 100.0], ["M7", 814.700, 140.0], ["M7", 814.700, 180.0], ["M7", 857.900, 20.0], ["M7", 857.900, 60.0], ["M7", 857.900, 100.0], ["M7", 857.900, 140.0], ["M7", 857.900, 180.0], ["M7", 901.100, 20.0], ["M7", 901.100, 60.0], ["M7", 901.100, 100.0], ["M7", 901.100, 140.0], ["M7", 901.100, 180.0]]
