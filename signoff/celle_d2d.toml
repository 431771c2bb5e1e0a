include = "signoff/celle_d2d.limits.toml"
design = "design.json"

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
