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
sources.VDD = [["M7", 20.492, 20.0], ["M7", 20.492, 60.0], ["M7", 20.492, 100.0], ["M7", 20.492, 140.0], ["M7", 20.492, 180.0], ["M7", 59.372, 20.0], ["M7", 59.372, 60.0], ["M7", 59.372, 100.0], ["M7", 59.372, 140.0], ["M7", 59.372, 180.0], ["M7", 100.412, 20.0], ["M7", 100.412, 60.0], ["M7", 100.412, 100.0], ["M7", 100.412, 140.0], ["M7", 100.412, 180.0], ["M7", 139.292, 20.0], ["M7", 139.292, 60.0], ["M7", 139.292, 100.0], ["M7", 139.292, 140.0], ["M7", 139.292, 180.0], ["M7", 180.332, 20.0], ["M7", 180.332, 60.0], ["M7", 180.332, 100.0], ["M7", 180.332, 140.0], ["M7", 180.332, 180.0], ["M7", 219.212, 20.0], ["M7", 219.212, 60.0], ["M7", 219.212, 100.0], ["M7", 219.212, 140.0], ["M7", 219.212, 180.0], ["M7", 260.252, 20.0], ["M7", 260.252, 60.0], ["M7", 260.252, 100.0], ["M7", 260.252, 140.0], ["M7", 260.252, 180.0], ["M7", 299.132, 20.0], ["M7", 299.132, 60.0], ["M7", 299.132, 100.0], ["M7", 299.132, 140.0], ["M7", 299.132, 180.0], ["M7", 340.172, 20.0], ["M7", 340.172, 60.0], ["M7", 340.172, 100.0], ["M7", 340.172, 140.0], ["M7", 340.172, 180.0], ["M7", 379.052, 20.0], ["M7", 379.052, 60.0], ["M7", 379.052, 100.0], ["M7", 379.052, 140.0], ["M7", 379.052, 180.0], ["M7", 420.092, 20.0], ["M7", 420.092, 60.0], ["M7", 420.092, 100.0], ["M7", 420.092, 140.0], ["M7", 420.092, 180.0], ["M7", 458.972, 20.0], ["M7", 458.972, 60.0], ["M7", 458.972, 100.0], ["M7", 458.972, 140.0], ["M7", 458.972, 180.0], ["M7", 500.012, 20.0], ["M7", 500.012, 60.0], ["M7", 500.012, 100.0], ["M7", 500.012, 140.0], ["M7", 500.012, 180.0], ["M7", 541.052, 20.0], ["M7", 541.052, 60.0], ["M7", 541.052, 100.0], ["M7", 541.052, 140.0], ["M7", 541.052, 180.0], ["M7", 579.932, 20.0], ["M7", 579.932, 60.0], ["M7", 579.932, 100.0], ["M7", 579.932, 140.0], ["M7", 579.932, 180.0], ["M7", 620.972, 20.0], ["M7", 620.972, 60.0], ["M7", 620.972, 100.0], ["M7", 620.972, 140.0], ["M7", 620.972, 180.0], ["M7", 659.852, 20.0], ["M7", 659.852, 60.0], ["M7", 659.852, 100.0], ["M7", 659.852, 140.0], ["M7", 659.852, 180.0], ["M7", 700.892, 20.0], ["M7", 700.892, 60.0], ["M7", 700.892, 100.0], ["M7", 700.892, 140.0], ["M7", 700.892, 180.0], ["M7", 739.772, 20.0], ["M7", 739.772, 60.0], ["M7", 739.772, 100.0], ["M7", 739.772, 140.0], ["M7", 739.772, 180.0], ["M7", 780.812, 20.0], ["M7", 780.812, 60.0], ["M7", 780.812, 100.0], ["M7", 780.812, 140.0], ["M7", 780.812, 180.0], ["M7", 819.692, 20.0], ["M7", 819.692, 60.0], ["M7", 819.692, 100.0], ["M7", 819.692, 140.0], ["M7", 819.692, 180.0], ["M7", 860.732, 20.0], ["M7", 860.732, 60.0], ["M7", 860.732, 100.0], ["M7", 860.732, 140.0], ["M7", 860.732, 180.0], ["M7", 899.612, 20.0], ["M7", 899.612, 60.0], ["M7", 899.612, 100.0], ["M7", 899.612, 140.0], ["M7", 899.612, 180.0]]
sources.VSS = [["M7", 19.820, 20.0], ["M7", 19.820, 60.0], ["M7", 19.820, 100.0], ["M7", 19.820, 140.0], ["M7", 19.820, 180.0], ["M7", 60.860, 20.0], ["M7", 60.860, 60.0], ["M7", 60.860, 100.0], ["M7", 60.860, 140.0], ["M7", 60.860, 180.0], ["M7", 99.740, 20.0], ["M7", 99.740, 60.0], ["M7", 99.740, 100.0], ["M7", 99.740, 140.0], ["M7", 99.740, 180.0], ["M7", 140.780, 20.0], ["M7", 140.780, 60.0], ["M7", 140.780, 100.0], ["M7", 140.780, 140.0], ["M7", 140.780, 180.0], ["M7", 179.660, 20.0], ["M7", 179.660, 60.0], ["M7", 179.660, 100.0], ["M7", 179.660, 140.0], ["M7", 179.660, 180.0], ["M7", 220.700, 20.0], ["M7", 220.700, 60.0], ["M7", 220.700, 100.0], ["M7", 220.700, 140.0], ["M7", 220.700, 180.0], ["M7", 259.580, 20.0], ["M7", 259.580, 60.0], ["M7", 259.580, 100.0], ["M7", 259.580, 140.0], ["M7", 259.580, 180.0], ["M7", 300.620, 20.0], ["M7", 300.620, 60.0], ["M7", 300.620, 100.0], ["M7", 300.620, 140.0], ["M7", 300.620, 180.0], ["M7", 339.500, 20.0], ["M7", 339.500, 60.0], ["M7", 339.500, 100.0], ["M7", 339.500, 140.0], ["M7", 339.500, 180.0], ["M7", 380.540, 20.0], ["M7", 380.540, 60.0], ["M7", 380.540, 100.0], ["M7", 380.540, 140.0], ["M7", 380.540, 180.0], ["M7", 419.420, 20.0], ["M7", 419.420, 60.0], ["M7", 419.420, 100.0], ["M7", 419.420, 140.0], ["M7", 419.420, 180.0], ["M7", 460.460, 20.0], ["M7", 460.460, 60.0], ["M7", 460.460, 100.0], ["M7", 460.460, 140.0], ["M7", 460.460, 180.0], ["M7", 499.340, 20.0], ["M7", 499.340, 60.0], ["M7", 499.340, 100.0], ["M7", 499.340, 140.0], ["M7", 499.340, 180.0], ["M7", 540.380, 20.0], ["M7", 540.380, 60.0], ["M7", 540.380, 100.0], ["M7", 540.380, 140.0], ["M7", 540.380, 180.0], ["M7", 579.260, 20.0], ["M7", 579.260, 60.0], ["M7", 579.260, 100.0], ["M7", 579.260, 140.0], ["M7", 579.260, 180.0], ["M7", 620.300, 20.0], ["M7", 620.300, 60.0], ["M7", 620.300, 100.0], ["M7", 620.300, 140.0], ["M7", 620.300, 180.0], ["M7", 659.180, 20.0], ["M7", 659.180, 60.0], ["M7", 659.180, 100.0], ["M7", 659.180, 140.0], ["M7", 659.180, 180.0], ["M7", 700.220, 20.0], ["M7", 700.220, 60.0], ["M7", 700.220, 100.0], ["M7", 700.220, 140.0], ["M7", 700.220, 180.0], ["M7", 739.100, 20.0], ["M7", 739.100, 60.0], ["M7", 739.100, 100.0], ["M7", 739.100, 140.0], ["M7", 739.100, 180.0], ["M7", 780.140, 20.0], ["M7", 780.140, 60.0], ["M7", 780.140, 100.0], ["M7", 780.140, 140.0], ["M7", 780.140, 180.0], ["M7", 819.020, 20.0], ["M7", 819.020, 60.0], ["M7", 819.020, 100.0], ["M7", 819.020, 140.0], ["M7", 819.020, 180.0], ["M7", 860.060, 20.0], ["M7", 860.060, 60.0], ["M7", 860.060, 100.0], ["M7", 860.060, 140.0], ["M7", 860.060, 180.0], ["M7", 898.940, 20.0], ["M7", 898.940, 60.0], ["M7", 898.940, 100.0], ["M7", 898.940, 140.0], ["M7", 898.940, 180.0]]
