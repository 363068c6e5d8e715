# The slice with the port budgets of version 2 (constraints/attribute_slice.v2.*.sdc,
# doc/budgets.rst, section Version 2), for a slice built with make SLICE_SDC_VERSION=2.
name = "attribute_slice"
include = "signoff/attribute_slice.limits.toml"
design = "designs/attribute_slice.v2.json"
patience = 2

[files]
synth = "build/attribute_slice/1_synth.v"
odb = "build/attribute_slice/final.odb"
gds = "build/attribute_slice/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# The slice is tested where it stands, by the top's bench, which needs the top's regfile model.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Port fields wider than this slice needs, as the interface defines them (doc/interface.rst).
[[allow]]
what = "constant_output"
names = ["miss_entry[3]", "miss_entry[4]"]
reason = "the entry field is 5 bits wide at every port for up to 32 miss-buffer entries; the slice has 8, so its two upper bits are 0"

[[allow]]
what = "unread_input"
names = ["fill_data[112]", "fill_data[113]", "fill_data[114]", "fill_data[115]", "fill_data[116]", "fill_data[117]", "fill_data[118]", "fill_data[119]", "fill_data[120]", "fill_data[121]", "fill_data[122]", "fill_data[123]", "fill_data[124]", "fill_data[125]", "fill_data[126]", "fill_data[127]"]
reason = "bits 127 to 112 of the attribute record are reserved and ignored (doc/interface.rst, attribute record)"

[[mode]]
name = "func"
sdc = ["constraints/attribute_slice.v2.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attribute_slice.v2.shift.sdc"]

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.680]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 17.0

[[timing.port]]
name = ["rpl_*"]
modes = ["func"]
input_ns = [0.0, 0.570]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 17.0

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.510]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 17.0

[[timing.port]]
name = ["miss_*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 17.0

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.670]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["ctl_*"]
modes = ["func"]
output_ns = [0.0, 0.590]
load_ff = 17.0

[[timing.port]]
name = ["rst_core_n"]
modes = ["func"]
input_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.558, 0.960]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.760]
load_ff = 17.0

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [4.970, 7.580]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 6.980]
load_ff = 17.0

[[timing.port]]
name = ["req_*", "rpl_*", "rsp_*", "fill_*", "miss_*", "ctl_*", "rst_core_n"]
modes = ["shift"]
input_ns = [0.0, 4.890]
output_ns = [0.0, 5.010]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 17.0

# scan_en's shift budget comes from run 75's flat timing, the first that timed it in shift mode
# (Slice port budgets, section Version 2).
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 7.160]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["clk_core"]
driver = "BUFx4_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis; the RTL ties scan_out low"
