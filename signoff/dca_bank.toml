include = "signoff/dca_bank.limits.toml"
design = "designs/dca_bank.json"

[files]
synth = "build/dca_bank/synth/dca_bank.v"
def = "build/dca_bank/final/dca_bank.def"
gds = "build/dca_bank/final/dca_bank.gds"

# The partition's own bench drives it alone, so that what the top never reads of its outputs is
# checked too.
[[extra_bench]]
top = "dca_bank_tb"
files = ["tb/dca_bank_tb.sv"]
plusargs = ["+test=bank +seed=1"]
timescale = "1ns/1ps"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dca_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dca_bank.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# The top's merge macros appear only in the bench, which is the top's.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# CROSSBAR PORT BUDGETS
# The partition's share of the crossbar cycle, derived in the plan's section on port budgets.
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# POWER FEED
# The partition is fed only at the via sites of the top's straps on its M5 pins, so that the
# drop along its own straps counts in its share. Written by flow/dca_bank/via_sites.py.
[power.sources]
VDD = [
    ["M5", 1.788, 2.8],
    ["M5", 1.788, 10.8],
    ["M5", 1.788, 18.8],
    ["M5", 1.788, 26.8],
    ["M5", 1.788, 34.8],
    ["M5", 1.788, 42.8],
    ["M5", 1.788, 50.8],
    ["M5", 1.788, 58.8],
    ["M5", 1.788, 66.8],
    ["M5", 1.788, 74.8],
    ["M5", 1.788, 82.8],
    ["M5", 1.788, 90.8],
    ["M5", 1.788, 98.8],
    ["M5", 7.188, 2.8],
    ["M5", 7.188, 10.8],
    ["M5", 7.188, 18.8],
    ["M5", 7.188, 26.8],
    ["M5", 7.188, 34.8],
    ["M5", 7.188, 42.8],
    ["M5", 7.188, 50.8],
    ["M5", 7.188, 58.8],
    ["M5", 7.188, 66.8],
    ["M5", 7.188, 74.8],
    ["M5", 7.188, 82.8],
    ["M5", 7.188, 90.8],
    ["M5", 7.188, 98.8],
    ["M5", 12.588, 2.8],
    ["M5", 12.588, 10.8],
    ["M5", 12.588, 18.8],
    ["M5", 12.588, 26.8],
    ["M5", 12.588, 34.8],
    ["M5", 12.588, 42.8],
    ["M5", 12.588, 50.8],
    ["M5", 12.588, 58.8],
    ["M5", 12.588, 66.8],
    ["M5", 12.588, 74.8],
    ["M5", 12.588, 82.8],
    ["M5", 12.588, 90.8],
    ["M5", 12.588, 98.8],
    ["M5", 17.988, 2.8],
    ["M5", 17.988, 10.8],
    ["M5", 17.988, 18.8],
    ["M5", 17.988, 26.8],
    ["M5", 17.988, 34.8],
    ["M5", 17.988, 42.8],
    ["M5", 17.988, 50.8],
    ["M5", 17.988, 58.8],
    ["M5", 17.988, 66.8],
    ["M5", 17.988, 74.8],
    ["M5", 17.988, 82.8],
    ["M5", 17.988, 90.8],
    ["M5", 17.988, 98.8],
    ["M5", 23.388, 2.8],
    ["M5", 23.388, 10.8],
    ["M5", 23.388, 18.8],
    ["M5", 23.388, 26.8],
    ["M5", 23.388, 34.8],
    ["M5", 23.388, 42.8],
    ["M5", 23.388, 50.8],
    ["M5", 23.388, 58.8],
    ["M5", 23.388, 66.8],
    ["M5", 23.388, 74.8],
    ["M5", 23.388, 82.8],
    ["M5", 23.388, 90.8],
    ["M5", 23.388, 98.8],
    ["M5", 28.788, 2.8],
    ["M5", 28.788, 10.8],
    ["M5", 28.788, 18.8],
    ["M5", 28.788, 26.8],
    ["M5", 28.788, 34.8],
    ["M5", 28.788, 42.8],
    ["M5", 28.788, 50.8],
    ["M5", 28.788, 58.8],
    ["M5", 28.788, 66.8],
    ["M5", 28.788, 74.8],
    ["M5", 28.788, 82.8],
    ["M5", 28.788, 90.8],
    ["M5", 28.788, 98.8],
    ["M5", 34.188, 2.8],
    ["M5", 34.188, 10.8],
    ["M5", 34.188, 18.8],
    ["M5", 34.188, 26.8],
    ["M5", 34.188, 34.8],
    ["M5", 34.188, 42.8],
    ["M5", 34.188, 50.8],
    ["M5", 34.188, 58.8],
    ["M5", 34.188, 66.8],
    ["M5", 34.188, 74.8],
    ["M5", 34.188, 82.8],
    ["M5", 34.188, 90.8],
    ["M5", 34.188, 98.8],
    ["M5", 39.588, 2.8],
    ["M5", 39.588, 10.8],
    ["M5", 39.588, 18.8],
    ["M5", 39.588, 26.8],
    ["M5", 39.588, 34.8],
    ["M5", 39.588, 42.8],
    ["M5", 39.588, 50.8],
    ["M5", 39.588, 58.8],
    ["M5", 39.588, 66.8],
    ["M5", 39.588, 74.8],
    ["M5", 39.588, 82.8],
    ["M5", 39.588, 90.8],
    ["M5", 39.588, 98.8],
    ["M5", 44.988, 2.8],
    ["M5", 44.988, 10.8],
    ["M5", 44.988, 18.8],
    ["M5", 44.988, 26.8],
    ["M5", 44.988, 34.8],
    ["M5", 44.988, 42.8],
    ["M5", 44.988, 50.8],
    ["M5", 44.988, 58.8],
    ["M5", 44.988, 66.8],
    ["M5", 44.988, 74.8],
    ["M5", 44.988, 82.8],
    ["M5", 44.988, 90.8],
    ["M5", 44.988, 98.8],
    ["M5", 50.388, 2.8],
    ["M5", 50.388, 10.8],
    ["M5", 50.388, 18.8],
    ["M5", 50.388, 26.8],
    ["M5", 50.388, 34.8],
    ["M5", 50.388, 42.8],
    ["M5", 50.388, 50.8],
    ["M5", 50.388, 58.8],
    ["M5", 50.388, 66.8],
    ["M5", 50.388, 74.8],
    ["M5", 50.388, 82.8],
    ["M5", 50.388, 90.8],
    ["M5", 50.388, 98.8],
    ["M5", 55.788, 2.8],
    ["M5", 55.788, 10.8],
    ["M5", 55.788, 18.8],
    ["M5", 55.788, 26.8],
    ["M5", 55.788, 34.8],
    ["M5", 55.788, 42.8],
    ["M5", 55.788, 50.8],
    ["M5", 55.788, 58.8],
    ["M5", 55.788, 66.8],
    ["M5", 55.788, 74.8],
    ["M5", 55.788, 82.8],
    ["M5", 55.788, 90.8],
    ["M5", 55.788, 98.8],
    ["M5", 61.188, 2.8],
    ["M5", 61.188, 10.8],
    ["M5", 61.188, 18.8],
    ["M5", 61.188, 26.8],
    ["M5", 61.188, 34.8],
    ["M5", 61.188, 42.8],
    ["M5", 61.188, 50.8],
    ["M5", 61.188, 58.8],
    ["M5", 61.188, 66.8],
    ["M5", 61.188, 74.8],
    ["M5", 61.188, 82.8],
    ["M5", 61.188, 90.8],
    ["M5", 61.188, 98.8],
    ["M5", 66.588, 2.8],
    ["M5", 66.588, 10.8],
    ["M5", 66.588, 18.8],
    ["M5", 66.588, 26.8],
    ["M5", 66.588, 34.8],
    ["M5", 66.588, 42.8],
    ["M5", 66.588, 50.8],
    ["M5", 66.588, 58.8],
    ["M5", 66.588, 66.8],
    ["M5", 66.588, 74.8],
    ["M5", 66.588, 82.8],
    ["M5", 66.588, 90.8],
    ["M5", 66.588, 98.8],
    ["M5", 71.988, 2.8],
    ["M5", 71.988, 10.8],
    ["M5", 71.988, 18.8],
    ["M5", 71.988, 26.8],
    ["M5", 71.988, 34.8],
    ["M5", 71.988, 42.8],
    ["M5", 71.988, 50.8],
    ["M5", 71.988, 58.8],
    ["M5", 71.988, 66.8],
    ["M5", 71.988, 74.8],
    ["M5", 71.988, 82.8],
    ["M5", 71.988, 90.8],
    ["M5", 71.988, 98.8],
    ["M5", 77.388, 2.8],
    ["M5", 77.388, 10.8],
    ["M5", 77.388, 18.8],
    ["M5", 77.388, 26.8],
    ["M5", 77.388, 34.8],
    ["M5", 77.388, 42.8],
    ["M5", 77.388, 50.8],
    ["M5", 77.388, 58.8],
    ["M5", 77.388, 66.8],
    ["M5", 77.388, 74.8],
    ["M5", 77.388, 82.8],
    ["M5", 77.388, 90.8],
    ["M5", 77.388, 98.8],
    ["M5", 82.788, 2.8],
    ["M5", 82.788, 10.8],
    ["M5", 82.788, 18.8],
    ["M5", 82.788, 26.8],
    ["M5", 82.788, 34.8],
    ["M5", 82.788, 42.8],
    ["M5", 82.788, 50.8],
    ["M5", 82.788, 58.8],
    ["M5", 82.788, 66.8],
    ["M5", 82.788, 74.8],
    ["M5", 82.788, 82.8],
    ["M5", 82.788, 90.8],
    ["M5", 82.788, 98.8],
    ["M5", 88.188, 2.8],
    ["M5", 88.188, 10.8],
    ["M5", 88.188, 18.8],
    ["M5", 88.188, 26.8],
    ["M5", 88.188, 34.8],
    ["M5", 88.188, 42.8],
    ["M5", 88.188, 50.8],
    ["M5", 88.188, 58.8],
    ["M5", 88.188, 66.8],
    ["M5", 88.188, 74.8],
    ["M5", 88.188, 82.8],
    ["M5", 88.188, 90.8],
    ["M5", 88.188, 98.8],
    ["M5", 93.588, 2.8],
    ["M5", 93.588, 10.8],
    ["M5", 93.588, 18.8],
    ["M5", 93.588, 26.8],
    ["M5", 93.588, 34.8],
    ["M5", 93.588, 42.8],
    ["M5", 93.588, 50.8],
    ["M5", 93.588, 58.8],
    ["M5", 93.588, 66.8],
    ["M5", 93.588, 74.8],
    ["M5", 93.588, 82.8],
    ["M5", 93.588, 90.8],
    ["M5", 93.588, 98.8],
    ["M5", 98.988, 2.8],
    ["M5", 98.988, 10.8],
    ["M5", 98.988, 18.8],
    ["M5", 98.988, 26.8],
    ["M5", 98.988, 34.8],
    ["M5", 98.988, 42.8],
    ["M5", 98.988, 50.8],
    ["M5", 98.988, 58.8],
    ["M5", 98.988, 66.8],
    ["M5", 98.988, 74.8],
    ["M5", 98.988, 82.8],
    ["M5", 98.988, 90.8],
    ["M5", 98.988, 98.8],
    ["M5", 104.388, 2.8],
    ["M5", 104.388, 10.8],
    ["M5", 104.388, 18.8],
    ["M5", 104.388, 26.8],
    ["M5", 104.388, 34.8],
    ["M5", 104.388, 42.8],
    ["M5", 104.388, 50.8],
    ["M5", 104.388, 58.8],
    ["M5", 104.388, 66.8],
    ["M5", 104.388, 74.8],
    ["M5", 104.388, 82.8],
    ["M5", 104.388, 90.8],
    ["M5", 104.388, 98.8],
    ["M5", 109.788, 2.8],
    ["M5", 109.788, 10.8],
    ["M5", 109.788, 18.8],
    ["M5", 109.788, 26.8],
    ["M5", 109.788, 34.8],
    ["M5", 109.788, 42.8],
    ["M5", 109.788, 50.8],
    ["M5", 109.788, 58.8],
    ["M5", 109.788, 66.8],
    ["M5", 109.788, 74.8],
    ["M5", 109.788, 82.8],
    ["M5", 109.788, 90.8],
    ["M5", 109.788, 98.8],
    ["M5", 115.188, 2.8],
    ["M5", 115.188, 10.8],
    ["M5", 115.188, 18.8],
    ["M5", 115.188, 26.8],
    ["M5", 115.188, 34.8],
    ["M5", 115.188, 42.8],
    ["M5", 115.188, 50.8],
    ["M5", 115.188, 58.8],
    ["M5", 115.188, 66.8],
    ["M5", 115.188, 74.8],
    ["M5", 115.188, 82.8],
    ["M5", 115.188, 90.8],
    ["M5", 115.188, 98.8],
    ["M5", 120.588, 2.8],
    ["M5", 120.588, 10.8],
    ["M5", 120.588, 18.8],
    ["M5", 120.588, 26.8],
    ["M5", 120.588, 34.8],
    ["M5", 120.588, 42.8],
    ["M5", 120.588, 50.8],
    ["M5", 120.588, 58.8],
    ["M5", 120.588, 66.8],
    ["M5", 120.588, 74.8],
    ["M5", 120.588, 82.8],
    ["M5", 120.588, 90.8],
    ["M5", 120.588, 98.8],
    ["M5", 125.988, 2.8],
    ["M5", 125.988, 10.8],
    ["M5", 125.988, 18.8],
    ["M5", 125.988, 26.8],
    ["M5", 125.988, 34.8],
    ["M5", 125.988, 42.8],
    ["M5", 125.988, 50.8],
    ["M5", 125.988, 58.8],
    ["M5", 125.988, 66.8],
    ["M5", 125.988, 74.8],
    ["M5", 125.988, 82.8],
    ["M5", 125.988, 90.8],
    ["M5", 125.988, 98.8],
    ["M5", 131.388, 2.8],
    ["M5", 131.388, 10.8],
    ["M5", 131.388, 18.8],
    ["M5", 131.388, 26.8],
    ["M5", 131.388, 34.8],
    ["M5", 131.388, 42.8],
    ["M5", 131.388, 50.8],
    ["M5", 131.388, 58.8],
    ["M5", 131.388, 66.8],
    ["M5", 131.388, 74.8],
    ["M5", 131.388, 82.8],
    ["M5", 131.388, 90.8],
    ["M5", 131.388, 98.8],
    ["M5", 136.788, 2.8],
    ["M5", 136.788, 10.8],
    ["M5", 136.788, 18.8],
    ["M5", 136.788, 26.8],
    ["M5", 136.788, 34.8],
    ["M5", 136.788, 42.8],
    ["M5", 136.788, 50.8],
    ["M5", 136.788, 58.8],
    ["M5", 136.788, 66.8],
    ["M5", 136.788, 74.8],
    ["M5", 136.788, 82.8],
    ["M5", 136.788, 90.8],
    ["M5", 136.788, 98.8],
    ["M5", 142.188, 2.8],
    ["M5", 142.188, 10.8],
    ["M5", 142.188, 18.8],
    ["M5", 142.188, 26.8],
    ["M5", 142.188, 34.8],
    ["M5", 142.188, 42.8],
    ["M5", 142.188, 50.8],
    ["M5", 142.188, 58.8],
    ["M5", 142.188, 66.8],
    ["M5", 142.188, 74.8],
    ["M5", 142.188, 82.8],
    ["M5", 142.188, 90.8],
    ["M5", 142.188, 98.8],
    ["M5", 147.588, 2.8],
    ["M5", 147.588, 10.8],
    ["M5", 147.588, 18.8],
    ["M5", 147.588, 26.8],
    ["M5", 147.588, 34.8],
    ["M5", 147.588, 42.8],
    ["M5", 147.588, 50.8],
    ["M5", 147.588, 58.8],
    ["M5", 147.588, 66.8],
    ["M5", 147.588, 74.8],
    ["M5", 147.588, 82.8],
    ["M5", 147.588, 90.8],
    ["M5", 147.588, 98.8],
    ["M5", 152.988, 2.8],
    ["M5", 152.988, 10.8],
    ["M5", 152.988, 18.8],
    ["M5", 152.988, 26.8],
    ["M5", 152.988, 34.8],
    ["M5", 152.988, 42.8],
    ["M5", 152.988, 50.8],
    ["M5", 152.988, 58.8],
    ["M5", 152.988, 66.8],
    ["M5", 152.988, 74.8],
    ["M5", 152.988, 82.8],
    ["M5", 152.988, 90.8],
    ["M5", 152.988, 98.8],
    ["M5", 158.388, 2.8],
    ["M5", 158.388, 10.8],
    ["M5", 158.388, 18.8],
    ["M5", 158.388, 26.8],
    ["M5", 158.388, 34.8],
    ["M5", 158.388, 42.8],
    ["M5", 158.388, 50.8],
    ["M5", 158.388, 58.8],
    ["M5", 158.388, 66.8],
    ["M5", 158.388, 74.8],
    ["M5", 158.388, 82.8],
    ["M5", 158.388, 90.8],
    ["M5", 158.388, 98.8],
    ["M5", 163.788, 2.8],
    ["M5", 163.788, 10.8],
    ["M5", 163.788, 18.8],
    ["M5", 163.788, 26.8],
    ["M5", 163.788, 34.8],
    ["M5", 163.788, 42.8],
    ["M5", 163.788, 50.8],
    ["M5", 163.788, 58.8],
    ["M5", 163.788, 66.8],
    ["M5", 163.788, 74.8],
    ["M5", 163.788, 82.8],
    ["M5", 163.788, 90.8],
    ["M5", 163.788, 98.8],
    ["M5", 169.188, 2.8],
    ["M5", 169.188, 10.8],
    ["M5", 169.188, 18.8],
    ["M5", 169.188, 26.8],
    ["M5", 169.188, 34.8],
    ["M5", 169.188, 42.8],
    ["M5", 169.188, 50.8],
    ["M5", 169.188, 58.8],
    ["M5", 169.188, 66.8],
    ["M5", 169.188, 74.8],
    ["M5", 169.188, 82.8],
    ["M5", 169.188, 90.8],
    ["M5", 169.188, 98.8],
    ["M5", 174.588, 2.8],
    ["M5", 174.588, 10.8],
    ["M5", 174.588, 18.8],
    ["M5", 174.588, 26.8],
    ["M5", 174.588, 34.8],
    ["M5", 174.588, 42.8],
    ["M5", 174.588, 50.8],
    ["M5", 174.588, 58.8],
    ["M5", 174.588, 66.8],
    ["M5", 174.588, 74.8],
    ["M5", 174.588, 82.8],
    ["M5", 174.588, 90.8],
    ["M5", 174.588, 98.8],
    ["M5", 179.988, 2.8],
    ["M5", 179.988, 10.8],
    ["M5", 179.988, 18.8],
    ["M5", 179.988, 26.8],
    ["M5", 179.988, 34.8],
    ["M5", 179.988, 42.8],
    ["M5", 179.988, 50.8],
    ["M5", 179.988, 58.8],
    ["M5", 179.988, 66.8],
    ["M5", 179.988, 74.8],
    ["M5", 179.988, 82.8],
    ["M5", 179.988, 90.8],
    ["M5", 179.988, 98.8],
]
VSS = [
    ["M5", 1.38, 6.8],
    ["M5", 1.38, 14.8],
    ["M5", 1.38, 22.8],
    ["M5", 1.38, 30.8],
    ["M5", 1.38, 38.8],
    ["M5", 1.38, 46.8],
    ["M5", 1.38, 54.8],
    ["M5", 1.38, 62.8],
    ["M5", 1.38, 70.8],
    ["M5", 1.38, 78.8],
    ["M5", 1.38, 86.8],
    ["M5", 1.38, 94.8],
    ["M5", 1.38, 102.8],
    ["M5", 6.78, 6.8],
    ["M5", 6.78, 14.8],
    ["M5", 6.78, 22.8],
    ["M5", 6.78, 30.8],
    ["M5", 6.78, 38.8],
    ["M5", 6.78, 46.8],
    ["M5", 6.78, 54.8],
    ["M5", 6.78, 62.8],
    ["M5", 6.78, 70.8],
    ["M5", 6.78, 78.8],
    ["M5", 6.78, 86.8],
    ["M5", 6.78, 94.8],
    ["M5", 6.78, 102.8],
    ["M5", 12.18, 6.8],
    ["M5", 12.18, 14.8],
    ["M5", 12.18, 22.8],
    ["M5", 12.18, 30.8],
    ["M5", 12.18, 38.8],
    ["M5", 12.18, 46.8],
    ["M5", 12.18, 54.8],
    ["M5", 12.18, 62.8],
    ["M5", 12.18, 70.8],
    ["M5", 12.18, 78.8],
    ["M5", 12.18, 86.8],
    ["M5", 12.18, 94.8],
    ["M5", 12.18, 102.8],
    ["M5", 17.58, 6.8],
    ["M5", 17.58, 14.8],
    ["M5", 17.58, 22.8],
    ["M5", 17.58, 30.8],
    ["M5", 17.58, 38.8],
    ["M5", 17.58, 46.8],
    ["M5", 17.58, 54.8],
    ["M5", 17.58, 62.8],
    ["M5", 17.58, 70.8],
    ["M5", 17.58, 78.8],
    ["M5", 17.58, 86.8],
    ["M5", 17.58, 94.8],
    ["M5", 17.58, 102.8],
    ["M5", 22.98, 6.8],
    ["M5", 22.98, 14.8],
    ["M5", 22.98, 22.8],
    ["M5", 22.98, 30.8],
    ["M5", 22.98, 38.8],
    ["M5", 22.98, 46.8],
    ["M5", 22.98, 54.8],
    ["M5", 22.98, 62.8],
    ["M5", 22.98, 70.8],
    ["M5", 22.98, 78.8],
    ["M5", 22.98, 86.8],
    ["M5", 22.98, 94.8],
    ["M5", 22.98, 102.8],
    ["M5", 28.38, 6.8],
    ["M5", 28.38, 14.8],
    ["M5", 28.38, 22.8],
    ["M5", 28.38, 30.8],
    ["M5", 28.38, 38.8],
    ["M5", 28.38, 46.8],
    ["M5", 28.38, 54.8],
    ["M5", 28.38, 62.8],
    ["M5", 28.38, 70.8],
    ["M5", 28.38, 78.8],
    ["M5", 28.38, 86.8],
    ["M5", 28.38, 94.8],
    ["M5", 28.38, 102.8],
    ["M5", 33.78, 6.8],
    ["M5", 33.78, 14.8],
    ["M5", 33.78, 22.8],
    ["M5", 33.78, 30.8],
    ["M5", 33.78, 38.8],
    ["M5", 33.78, 46.8],
    ["M5", 33.78, 54.8],
    ["M5", 33.78, 62.8],
    ["M5", 33.78, 70.8],
    ["M5", 33.78, 78.8],
    ["M5", 33.78, 86.8],
    ["M5", 33.78, 94.8],
    ["M5", 33.78, 102.8],
    ["M5", 39.18, 6.8],
    ["M5", 39.18, 14.8],
    ["M5", 39.18, 22.8],
    ["M5", 39.18, 30.8],
    ["M5", 39.18, 38.8],
    ["M5", 39.18, 46.8],
    ["M5", 39.18, 54.8],
    ["M5", 39.18, 62.8],
    ["M5", 39.18, 70.8],
    ["M5", 39.18, 78.8],
    ["M5", 39.18, 86.8],
    ["M5", 39.18, 94.8],
    ["M5", 39.18, 102.8],
    ["M5", 44.58, 6.8],
    ["M5", 44.58, 14.8],
    ["M5", 44.58, 22.8],
    ["M5", 44.58, 30.8],
    ["M5", 44.58, 38.8],
    ["M5", 44.58, 46.8],
    ["M5", 44.58, 54.8],
    ["M5", 44.58, 62.8],
    ["M5", 44.58, 70.8],
    ["M5", 44.58, 78.8],
    ["M5", 44.58, 86.8],
    ["M5", 44.58, 94.8],
    ["M5", 44.58, 102.8],
    ["M5", 49.98, 6.8],
    ["M5", 49.98, 14.8],
    ["M5", 49.98, 22.8],
    ["M5", 49.98, 30.8],
    ["M5", 49.98, 38.8],
    ["M5", 49.98, 46.8],
    ["M5", 49.98, 54.8],
    ["M5", 49.98, 62.8],
    ["M5", 49.98, 70.8],
    ["M5", 49.98, 78.8],
    ["M5", 49.98, 86.8],
    ["M5", 49.98, 94.8],
    ["M5", 49.98, 102.8],
    ["M5", 55.38, 6.8],
    ["M5", 55.38, 14.8],
    ["M5", 55.38, 22.8],
    ["M5", 55.38, 30.8],
    ["M5", 55.38, 38.8],
    ["M5", 55.38, 46.8],
    ["M5", 55.38, 54.8],
    ["M5", 55.38, 62.8],
    ["M5", 55.38, 70.8],
    ["M5", 55.38, 78.8],
    ["M5", 55.38, 86.8],
    ["M5", 55.38, 94.8],
    ["M5", 55.38, 102.8],
    ["M5", 60.78, 6.8],
    ["M5", 60.78, 14.8],
    ["M5", 60.78, 22.8],
    ["M5", 60.78, 30.8],
    ["M5", 60.78, 38.8],
    ["M5", 60.78, 46.8],
    ["M5", 60.78, 54.8],
    ["M5", 60.78, 62.8],
    ["M5", 60.78, 70.8],
    ["M5", 60.78, 78.8],
    ["M5", 60.78, 86.8],
    ["M5", 60.78, 94.8],
    ["M5", 60.78, 102.8],
    ["M5", 66.18, 6.8],
    ["M5", 66.18, 14.8],
    ["M5", 66.18, 22.8],
    ["M5", 66.18, 30.8],
    ["M5", 66.18, 38.8],
    ["M5", 66.18, 46.8],
    ["M5", 66.18, 54.8],
    ["M5", 66.18, 62.8],
    ["M5", 66.18, 70.8],
    ["M5", 66.18, 78.8],
    ["M5", 66.18, 86.8],
    ["M5", 66.18, 94.8],
    ["M5", 66.18, 102.8],
    ["M5", 71.58, 6.8],
    ["M5", 71.58, 14.8],
    ["M5", 71.58, 22.8],
    ["M5", 71.58, 30.8],
    ["M5", 71.58, 38.8],
    ["M5", 71.58, 46.8],
    ["M5", 71.58, 54.8],
    ["M5", 71.58, 62.8],
    ["M5", 71.58, 70.8],
    ["M5", 71.58, 78.8],
    ["M5", 71.58, 86.8],
    ["M5", 71.58, 94.8],
    ["M5", 71.58, 102.8],
    ["M5", 76.98, 6.8],
    ["M5", 76.98, 14.8],
    ["M5", 76.98, 22.8],
    ["M5", 76.98, 30.8],
    ["M5", 76.98, 38.8],
    ["M5", 76.98, 46.8],
    ["M5", 76.98, 54.8],
    ["M5", 76.98, 62.8],
    ["M5", 76.98, 70.8],
    ["M5", 76.98, 78.8],
    ["M5", 76.98, 86.8],
    ["M5", 76.98, 94.8],
    ["M5", 76.98, 102.8],
    ["M5", 82.38, 6.8],
    ["M5", 82.38, 14.8],
    ["M5", 82.38, 22.8],
    ["M5", 82.38, 30.8],
    ["M5", 82.38, 38.8],
    ["M5", 82.38, 46.8],
    ["M5", 82.38, 54.8],
    ["M5", 82.38, 62.8],
    ["M5", 82.38, 70.8],
    ["M5", 82.38, 78.8],
    ["M5", 82.38, 86.8],
    ["M5", 82.38, 94.8],
    ["M5", 82.38, 102.8],
    ["M5", 87.78, 6.8],
    ["M5", 87.78, 14.8],
    ["M5", 87.78, 22.8],
    ["M5", 87.78, 30.8],
    ["M5", 87.78, 38.8],
    ["M5", 87.78, 46.8],
    ["M5", 87.78, 54.8],
    ["M5", 87.78, 62.8],
    ["M5", 87.78, 70.8],
    ["M5", 87.78, 78.8],
    ["M5", 87.78, 86.8],
    ["M5", 87.78, 94.8],
    ["M5", 87.78, 102.8],
    ["M5", 93.18, 6.8],
    ["M5", 93.18, 14.8],
    ["M5", 93.18, 22.8],
    ["M5", 93.18, 30.8],
    ["M5", 93.18, 38.8],
    ["M5", 93.18, 46.8],
    ["M5", 93.18, 54.8],
    ["M5", 93.18, 62.8],
    ["M5", 93.18, 70.8],
    ["M5", 93.18, 78.8],
    ["M5", 93.18, 86.8],
    ["M5", 93.18, 94.8],
    ["M5", 93.18, 102.8],
    ["M5", 98.58, 6.8],
    ["M5", 98.58, 14.8],
    ["M5", 98.58, 22.8],
    ["M5", 98.58, 30.8],
    ["M5", 98.58, 38.8],
    ["M5", 98.58, 46.8],
    ["M5", 98.58, 54.8],
    ["M5", 98.58, 62.8],
    ["M5", 98.58, 70.8],
    ["M5", 98.58, 78.8],
    ["M5", 98.58, 86.8],
    ["M5", 98.58, 94.8],
    ["M5", 98.58, 102.8],
    ["M5", 103.98, 6.8],
    ["M5", 103.98, 14.8],
    ["M5", 103.98, 22.8],
    ["M5", 103.98, 30.8],
    ["M5", 103.98, 38.8],
    ["M5", 103.98, 46.8],
    ["M5", 103.98, 54.8],
    ["M5", 103.98, 62.8],
    ["M5", 103.98, 70.8],
    ["M5", 103.98, 78.8],
    ["M5", 103.98, 86.8],
    ["M5", 103.98, 94.8],
    ["M5", 103.98, 102.8],
    ["M5", 109.38, 6.8],
    ["M5", 109.38, 14.8],
    ["M5", 109.38, 22.8],
    ["M5", 109.38, 30.8],
    ["M5", 109.38, 38.8],
    ["M5", 109.38, 46.8],
    ["M5", 109.38, 54.8],
    ["M5", 109.38, 62.8],
    ["M5", 109.38, 70.8],
    ["M5", 109.38, 78.8],
    ["M5", 109.38, 86.8],
    ["M5", 109.38, 94.8],
    ["M5", 109.38, 102.8],
    ["M5", 114.78, 6.8],
    ["M5", 114.78, 14.8],
    ["M5", 114.78, 22.8],
    ["M5", 114.78, 30.8],
    ["M5", 114.78, 38.8],
    ["M5", 114.78, 46.8],
    ["M5", 114.78, 54.8],
    ["M5", 114.78, 62.8],
    ["M5", 114.78, 70.8],
    ["M5", 114.78, 78.8],
    ["M5", 114.78, 86.8],
    ["M5", 114.78, 94.8],
    ["M5", 114.78, 102.8],
    ["M5", 120.18, 6.8],
    ["M5", 120.18, 14.8],
    ["M5", 120.18, 22.8],
    ["M5", 120.18, 30.8],
    ["M5", 120.18, 38.8],
    ["M5", 120.18, 46.8],
    ["M5", 120.18, 54.8],
    ["M5", 120.18, 62.8],
    ["M5", 120.18, 70.8],
    ["M5", 120.18, 78.8],
    ["M5", 120.18, 86.8],
    ["M5", 120.18, 94.8],
    ["M5", 120.18, 102.8],
    ["M5", 125.58, 6.8],
    ["M5", 125.58, 14.8],
    ["M5", 125.58, 22.8],
    ["M5", 125.58, 30.8],
    ["M5", 125.58, 38.8],
    ["M5", 125.58, 46.8],
    ["M5", 125.58, 54.8],
    ["M5", 125.58, 62.8],
    ["M5", 125.58, 70.8],
    ["M5", 125.58, 78.8],
    ["M5", 125.58, 86.8],
    ["M5", 125.58, 94.8],
    ["M5", 125.58, 102.8],
    ["M5", 130.98, 6.8],
    ["M5", 130.98, 14.8],
    ["M5", 130.98, 22.8],
    ["M5", 130.98, 30.8],
    ["M5", 130.98, 38.8],
    ["M5", 130.98, 46.8],
    ["M5", 130.98, 54.8],
    ["M5", 130.98, 62.8],
    ["M5", 130.98, 70.8],
    ["M5", 130.98, 78.8],
    ["M5", 130.98, 86.8],
    ["M5", 130.98, 94.8],
    ["M5", 130.98, 102.8],
    ["M5", 136.38, 6.8],
    ["M5", 136.38, 14.8],
    ["M5", 136.38, 22.8],
    ["M5", 136.38, 30.8],
    ["M5", 136.38, 38.8],
    ["M5", 136.38, 46.8],
    ["M5", 136.38, 54.8],
    ["M5", 136.38, 62.8],
    ["M5", 136.38, 70.8],
    ["M5", 136.38, 78.8],
    ["M5", 136.38, 86.8],
    ["M5", 136.38, 94.8],
    ["M5", 136.38, 102.8],
    ["M5", 141.78, 6.8],
    ["M5", 141.78, 14.8],
    ["M5", 141.78, 22.8],
    ["M5", 141.78, 30.8],
    ["M5", 141.78, 38.8],
    ["M5", 141.78, 46.8],
    ["M5", 141.78, 54.8],
    ["M5", 141.78, 62.8],
    ["M5", 141.78, 70.8],
    ["M5", 141.78, 78.8],
    ["M5", 141.78, 86.8],
    ["M5", 141.78, 94.8],
    ["M5", 141.78, 102.8],
    ["M5", 147.18, 6.8],
    ["M5", 147.18, 14.8],
    ["M5", 147.18, 22.8],
    ["M5", 147.18, 30.8],
    ["M5", 147.18, 38.8],
    ["M5", 147.18, 46.8],
    ["M5", 147.18, 54.8],
    ["M5", 147.18, 62.8],
    ["M5", 147.18, 70.8],
    ["M5", 147.18, 78.8],
    ["M5", 147.18, 86.8],
    ["M5", 147.18, 94.8],
    ["M5", 147.18, 102.8],
    ["M5", 152.58, 6.8],
    ["M5", 152.58, 14.8],
    ["M5", 152.58, 22.8],
    ["M5", 152.58, 30.8],
    ["M5", 152.58, 38.8],
    ["M5", 152.58, 46.8],
    ["M5", 152.58, 54.8],
    ["M5", 152.58, 62.8],
    ["M5", 152.58, 70.8],
    ["M5", 152.58, 78.8],
    ["M5", 152.58, 86.8],
    ["M5", 152.58, 94.8],
    ["M5", 152.58, 102.8],
    ["M5", 157.98, 6.8],
    ["M5", 157.98, 14.8],
    ["M5", 157.98, 22.8],
    ["M5", 157.98, 30.8],
    ["M5", 157.98, 38.8],
    ["M5", 157.98, 46.8],
    ["M5", 157.98, 54.8],
    ["M5", 157.98, 62.8],
    ["M5", 157.98, 70.8],
    ["M5", 157.98, 78.8],
    ["M5", 157.98, 86.8],
    ["M5", 157.98, 94.8],
    ["M5", 157.98, 102.8],
    ["M5", 163.38, 6.8],
    ["M5", 163.38, 14.8],
    ["M5", 163.38, 22.8],
    ["M5", 163.38, 30.8],
    ["M5", 163.38, 38.8],
    ["M5", 163.38, 46.8],
    ["M5", 163.38, 54.8],
    ["M5", 163.38, 62.8],
    ["M5", 163.38, 70.8],
    ["M5", 163.38, 78.8],
    ["M5", 163.38, 86.8],
    ["M5", 163.38, 94.8],
    ["M5", 163.38, 102.8],
    ["M5", 168.78, 6.8],
    ["M5", 168.78, 14.8],
    ["M5", 168.78, 22.8],
    ["M5", 168.78, 30.8],
    ["M5", 168.78, 38.8],
    ["M5", 168.78, 46.8],
    ["M5", 168.78, 54.8],
    ["M5", 168.78, 62.8],
    ["M5", 168.78, 70.8],
    ["M5", 168.78, 78.8],
    ["M5", 168.78, 86.8],
    ["M5", 168.78, 94.8],
    ["M5", 168.78, 102.8],
    ["M5", 174.18, 6.8],
    ["M5", 174.18, 14.8],
    ["M5", 174.18, 22.8],
    ["M5", 174.18, 30.8],
    ["M5", 174.18, 38.8],
    ["M5", 174.18, 46.8],
    ["M5", 174.18, 54.8],
    ["M5", 174.18, 62.8],
    ["M5", 174.18, 70.8],
    ["M5", 174.18, 78.8],
    ["M5", 174.18, 86.8],
    ["M5", 174.18, 94.8],
    ["M5", 174.18, 102.8],
    ["M5", 179.58, 6.8],
    ["M5", 179.58, 14.8],
    ["M5", 179.58, 22.8],
    ["M5", 179.58, 30.8],
    ["M5", 179.58, 38.8],
    ["M5", 179.58, 46.8],
    ["M5", 179.58, 54.8],
    ["M5", 179.58, 62.8],
    ["M5", 179.58, 70.8],
    ["M5", 179.58, 78.8],
    ["M5", 179.58, 86.8],
    ["M5", 179.58, 94.8],
    ["M5", 179.58, 102.8],
]
# END OF POWER FEED
