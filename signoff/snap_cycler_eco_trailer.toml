include = "signoff/snap_cycler.limits.toml"
name = "snap_cycler-eco-trailer"
design = "build/eco/snap_cycler_trailer.json"
patience = 3
related_clocks = [["clk", "axi_clk"]]

[vars]
synth_dir = "build/eco/trailer/synth"
final_dir = "build/eco/trailer/final"

[files]
synth = "$synth_dir/snap_cycler.v"
def = "$final_dir/snap_cycler.def"
gds = "$final_dir/snap_cycler.gds"

# Metal-only change on the base layers of record: the same cells in the same places, and no change on M8 and
# M9, which carry the grid above the routing. The change routes on M2 to M7 and reaches the cells' pins through
# new vias on M1, so M1 is not held.
[frozen]
start = "build/trailer/flow/final/snap_cycler.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]

[power]
workload = "test=workload,seed=1"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously at the chip pins and enter two-stage synchronizers"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the sixteen chains stitched after synthesis"

[[allow]]
what = "unread_input"
names = ["upd_data[85]", "upd_data[86]", "upd_data[87]", "upd_data[88]", "upd_data[89]", "upd_data[90]", "upd_data[91]", "upd_data[92]", "upd_data[93]", "upd_data[94]", "upd_data[95]", "upd_data[96]", "upd_data[97]", "upd_data[98]", "upd_data[99]", "upd_data[100]", "upd_data[101]", "upd_data[102]", "upd_data[103]", "upd_data[104]", "upd_data[105]", "upd_data[106]", "upd_data[107]", "upd_data[108]", "upd_data[109]", "upd_data[110]", "upd_data[111]", "upd_data[112]", "upd_data[113]", "upd_data[114]", "upd_data[115]", "upd_data[116]", "upd_data[117]", "upd_data[118]", "upd_data[119]", "upd_data[120]", "upd_data[121]", "upd_data[122]", "upd_data[123]", "upd_data[124]", "upd_data[125]", "upd_data[126]", "upd_data[127]"]
reason = "bits 127 to 85 of the update word are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "registers sit at word addresses and no register has a bit above 23, so the byte offset and the top byte lane are never read"

# trailer beat: a full book's snapshot, header to trailer, one cycle longer than the base's header and eight data beats
[[goal]]
figure = "bench_trailer_snapshot_cycles"
max = 10
