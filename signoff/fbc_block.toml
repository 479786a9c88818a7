# What both speed grades judge: the design, the one routed layout, macros, inserted scan and allowed ports
design = "design.json"
patience = 3

# The layout to judge: the routed block after its ECO round, or another with -D results=... stage=...
[vars]
results = "build/flow/results/asap7/fbc/eco"
stage = "6_final"

[files]
synth = "build/synth/fbc.v"
def = "$results/$stage.def"
gds = "$results/6_final.gds"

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
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched after global placement"

# Ports that the write master ties or ignores
[[allow]]
what = "constant_output"
names = ["m_axi_awid", "m_axi_awsize", "m_axi_awburst", "m_axi_awcache", "m_axi_awprot"]
reason = "AXI fields that this master holds constant: one ID, 16-byte beats, INCR bursts, normal non-cacheable bufferable, unprivileged data; they stay ports for the fabric"

[[allow]]
what = "unread_input"
names = ["m_axi_bid"]
reason = "every write uses ID 0, so a B response's ID tells nothing; responses are counted against writes issued"

# Throughput under CODING, as the bench measures it with palette coding off and with both bits set
[[goal]]
figure = "bench_coding_palette_off_block_cycles"
max = 16.0

[[goal]]
figure = "bench_coding_raw_block_cycles"
max = 17.0
