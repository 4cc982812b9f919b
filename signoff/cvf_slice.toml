include = "signoff/cvf_slice.limits.toml"
design = "designs/cvf_slice.json"

# Slice build folder and routed ECO round, for a run on another build or
# round of the slice
[vars]
slice_work = "build/slice"
slice_variant = "eco"

[files]
synth = "$slice_work/results/asap7/cvf_slice/base/1_2_yosys.v"
odb = "$slice_work/results/asap7/cvf_slice/$slice_variant/6_final.odb"
gds = "$slice_work/results/asap7/cvf_slice/$slice_variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/slice/cvf_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/slice/cvf_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["views/sram/fakeram_256x64_model.v"]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# Slice budgets, derived under Sizes and margins in the specification
[[timing.port]]
name = "cur_data*"
modes = ["func"]
input_ns = [-0.045, 0.54]

[[timing.port]]
name = "hist_data*"
modes = ["func"]
input_ns = [-0.045, 0.604]

[[timing.port]]
name = "bc_*"
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "fused_data*"
modes = ["func"]
output_ns = [-0.08, 0.45]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan chains stitched by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches two chains by location"

# Confidence bits that the gate does not use
[[allow]]
what = "unread_input"
names = ["bc_conf"]
reason = "the gate table is indexed by the top two confidence bits only; the band sends the whole byte so that the slice port matches the broadcast"
