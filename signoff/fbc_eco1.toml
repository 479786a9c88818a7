# Sign-off configuration of ECO 1, the coding restriction, on release 1.2's routed database
include = ["signoff/fbc.limits.toml", "signoff/fbc_crossings.toml", "signoff/fbc_eco1_frozen.toml"]
design = "build/eco1/design.json"
patience = 3

[vars]
results = "build/flow/results/asap7/fbc/eco1"
stage = "6_final"

[files]
synth = "build/eco1/synth/fbc.v"
def = "$results/$stage.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc_shift.sdc"]

# Register files: the kit ships LEF and Liberty only, so the simulation models are our own
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched after global placement; the ECO's new flops join chains 15 and a core chain as scan flops"

[power]
workload = "test=workload"

# Ports that the write master ties or ignores
[[allow]]
what = "constant_output"
names = ["m_axi_awid", "m_axi_awsize", "m_axi_awburst", "m_axi_awcache", "m_axi_awprot"]
reason = "AXI fields that this master holds constant: one ID, 16-byte beats, INCR bursts, normal non-cacheable bufferable, unprivileged data; they stay ports for the fabric"

[[allow]]
what = "unread_input"
names = ["m_axi_bid"]
reason = "every write uses ID 0, so a B response's ID tells nothing; responses are counted against writes issued"

# The coding restriction crosses with the committed bases. Its committed copy is loaded by the same
# commit and taken into a generation's pair only through commit_offer.
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.committed_coding"]
to = ["u_mode_select.g_frame_coding[*].set_coding"]
gated_by = ["u_apb_regs.u_commit_request_sync.sync_out"]
reason = "CODING's committed copy is written with the committed bases, only while no commit is pending or while the core is held in reset, and the commit request rises at or after that write and stays up until the core acknowledges. The core takes it into a generation's pair only through commit_offer, which follows the synchronized commit request"

# Frozen on release 1.2's routed database: the table, with every removed cell and new register
# excepted, is written by the ECO run, and the committed copy must equal it
[[rebuilt]]
committed = "signoff/fbc_eco1_frozen.toml"
built = "build/eco1/fbc_eco1_frozen.toml"

# ECO goals
[[goal]]
figure = "cells_moved"
max = 0

# Throughput under the restriction: palette barred on a delta-compressible surface, and both
# codings barred, from the bench's coding cases
[[goal]]
figure = "bench_coding_palette_off_block_cycles"
max = 16.0

[[goal]]
figure = "bench_coding_raw_block_cycles"
max = 17.0
