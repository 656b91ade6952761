include = "signoff/dps_slice.limits.toml"
design = "design.json"
# The constraint audit of the slow corner ran past 100 minutes alone at 94,000 cells (run r23).
patience = 4

[files]
synth = "build/synth/dps_slice.v"
def = "build/base/final.def"
gds = "build/base/final.gds"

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
reason = "each reset is asserted at once and released through its own dps_reset_sync, and hresetn also forces hreadyout high through one gate with no flop"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["scan_shift"]
reason = "test_mode takes both resets around their synchronizers, and the tester holds them steady through a shift, so they are asynchronous to the shift clocks and bounded to one shift period"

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

# RESERVED FIELDS

[[allow]]
what = "constant_output"
names = ["ncp_data[29]", "ncp_data[30]", "ncp_data[31]", "ncp_data[48]", "ncp_data[49]", "ncp_data[50]", "ncp_data[51]", "ncp_data[52]", "ncp_data[53]", "ncp_data[54]", "ncp_data[55]", "ncp_data[56]", "ncp_data[57]", "ncp_data[58]", "ncp_data[59]", "ncp_data[60]", "ncp_data[61]", "ncp_data[62]", "ncp_data[63]", "seg_data[94]", "seg_data[95]"]
reason = "bits that the interface specification defines as zero in NCP entries and segment commands"

[[allow]]
what = "constant_output"
names = ["seg_data[58]", "seg_data[59]"]
reason = "the top two bits of a segment's 14-bit length field: a segment never exceeds CW_BYTES, whose register holds 12 bits"

[[allow]]
what = "unread_input"
names = ["cap_data[23]", "cap_data[24]", "cap_data[25]", "cap_data[26]", "cap_data[27]", "cap_data[28]", "cap_data[29]", "cap_data[30]", "cap_data[31]", "desc_data[67]", "desc_data[68]", "desc_data[69]", "desc_data[70]", "desc_data[71]", "desc_data[72]", "desc_data[73]", "desc_data[74]", "desc_data[75]", "desc_data[76]", "desc_data[77]", "desc_data[78]", "desc_data[79]", "hburst", "hprot", "haddr[0]", "haddr[1]", "htrans[0]"]
reason = "fields that the interface specification ignores: reserved bits of capacity requests and descriptors; burst and protection information, the byte address and the SEQ/NONSEQ distinction, since only single word accesses are served"
