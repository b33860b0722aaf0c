include = "signoff/vbe.limits.toml"
design = "design.json"
# The flat block has over 90,000 placed instances, so every tool gets three times its usual time.
patience = 3

[files]
synth = "build/flow/results/asap7/vbe/base/1_synth.v"
odb = "build/flow/results/asap7/vbe/base/6_final.odb"
gds = "build/flow/results/asap7/vbe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "por_n", "cfg_rst_n"]
modes = ["func"]
reason = "the resets are asserted asynchronously outside and released through two-stage synchronisers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "In func scan_en is held at 0, so every scan flop takes D and every clock gate follows its own enable. The eight chains run from scan_in[7:0] to scan_out[7:0]. The RTL leaves these ports unread and tied low, and the chains are stitched by location after global placement."

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "Lockup latch of scan chain 0, between its last reg_clk flop and its first clk flop. It is clocked by reg_clk and feeds only a scan input."

[power]
workload = "test=workload"
from_ns = "sustain_start_ns"
to_ns = "sustain_end_ns"
