include = "signoff/dps_slice.limits.toml"
design = "design.json"

[files]
synth = "build/synth/dps_slice.v"
def = "build/shrink/final.def"
gds = "build/shrink/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# MACROS

[[macro]]
name = "fakeram7_2048x39"
model = ["model/sram/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset is asserted at once and released through its own dps_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["scan_shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives the resets in step with the shift clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req_level", "u_regs.ack_level", "u_regs.core_in_reset"]
reason = "request, acknowledge and the core's reset state are levels of the four-phase handshake, each into its own dps_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.address", "u_ahb_slave.write", "u_ahb_slave.req_wdata"]
to = ["u_regs.request_address", "u_regs.request_write", "u_regs.request_wdata"]
reason = "the request bundle is held while the request is up and taken by the core once u_request_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata"]
to = ["u_ahb_slave.hrdata"]
reason = "the read data is held while the acknowledge is up and loaded by the fabric once u_ack_sync shows it"

# REDUCED OUTLINE

[frozen]
start = "build/synth/dps_slice.v"
keep = ["logic"]
