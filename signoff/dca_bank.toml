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
    ["M5", 1.788, 3.1],
    ["M5", 1.788, 11.1],
    ["M5", 1.788, 19.1],
    ["M5", 1.788, 27.1],
    ["M5", 1.788, 35.1],
    ["M5", 1.788, 43.1],
    ["M5", 1.788, 51.1],
    ["M5", 1.788, 59.1],
    ["M5", 1.788, 67.1],
    ["M5", 1.788, 75.1],
    ["M5", 1.788, 83.1],
    ["M5", 1.788, 91.1],
    ["M5", 1.788, 99.1],
    ["M5", 7.188, 3.1],
    ["M5", 7.188, 11.1],
    ["M5", 7.188, 19.1],
    ["M5", 7.188, 27.1],
    ["M5", 7.188, 35.1],
    ["M5", 7.188, 43.1],
    ["M5", 7.188, 51.1],
    ["M5", 7.188, 59.1],
    ["M5", 7.188, 67.1],
    ["M5", 7.188, 75.1],
    ["M5", 7.188, 83.1],
    ["M5", 7.188, 91.1],
    ["M5", 7.188, 99.1],
    ["M5", 12.588, 3.1],
    ["M5", 12.588, 11.1],
    ["M5", 12.588, 19.1],
    ["M5", 12.588, 27.1],
    ["M5", 12.588, 35.1],
    ["M5", 12.588, 43.1],
    ["M5", 12.588, 51.1],
    ["M5", 12.588, 59.1],
    ["M5", 12.588, 67.1],
    ["M5", 12.588, 75.1],
    ["M5", 12.588, 83.1],
    ["M5", 12.588, 91.1],
    ["M5", 12.588, 99.1],
    ["M5", 17.988, 3.1],
    ["M5", 17.988, 11.1],
    ["M5", 17.988, 19.1],
    ["M5", 17.988, 27.1],
    ["M5", 17.988, 35.1],
    ["M5", 17.988, 43.1],
    ["M5", 17.988, 51.1],
    ["M5", 17.988, 59.1],
    ["M5", 17.988, 67.1],
    ["M5", 17.988, 75.1],
    ["M5", 17.988, 83.1],
    ["M5", 17.988, 91.1],
    ["M5", 17.988, 99.1],
    ["M5", 23.388, 3.1],
    ["M5", 23.388, 11.1],
    ["M5", 23.388, 19.1],
    ["M5", 23.388, 27.1],
    ["M5", 23.388, 35.1],
    ["M5", 23.388, 43.1],
    ["M5", 23.388, 51.1],
    ["M5", 23.388, 59.1],
    ["M5", 23.388, 67.1],
    ["M5", 23.388, 75.1],
    ["M5", 23.388, 83.1],
    ["M5", 23.388, 91.1],
    ["M5", 23.388, 99.1],
    ["M5", 28.788, 3.1],
    ["M5", 28.788, 11.1],
    ["M5", 28.788, 19.1],
    ["M5", 28.788, 27.1],
    ["M5", 28.788, 35.1],
    ["M5", 28.788, 43.1],
    ["M5", 28.788, 51.1],
    ["M5", 28.788, 59.1],
    ["M5", 28.788, 67.1],
    ["M5", 28.788, 75.1],
    ["M5", 28.788, 83.1],
    ["M5", 28.788, 91.1],
    ["M5", 28.788, 99.1],
    ["M5", 34.188, 3.1],
    ["M5", 34.188, 11.1],
    ["M5", 34.188, 19.1],
    ["M5", 34.188, 27.1],
    ["M5", 34.188, 35.1],
    ["M5", 34.188, 43.1],
    ["M5", 34.188, 51.1],
    ["M5", 34.188, 59.1],
    ["M5", 34.188, 67.1],
    ["M5", 34.188, 75.1],
    ["M5", 34.188, 83.1],
    ["M5", 34.188, 91.1],
    ["M5", 34.188, 99.1],
    ["M5", 39.588, 3.1],
    ["M5", 39.588, 11.1],
    ["M5", 39.588, 19.1],
    ["M5", 39.588, 27.1],
    ["M5", 39.588, 35.1],
    ["M5", 39.588, 43.1],
    ["M5", 39.588, 51.1],
    ["M5", 39.588, 59.1],
    ["M5", 39.588, 67.1],
    ["M5", 39.588, 75.1],
    ["M5", 39.588, 83.1],
    ["M5", 39.588, 91.1],
    ["M5", 39.588, 99.1],
    ["M5", 44.988, 3.1],
    ["M5", 44.988, 11.1],
    ["M5", 44.988, 19.1],
    ["M5", 44.988, 27.1],
    ["M5", 44.988, 35.1],
    ["M5", 44.988, 43.1],
    ["M5", 44.988, 51.1],
    ["M5", 44.988, 59.1],
    ["M5", 44.988, 67.1],
    ["M5", 44.988, 75.1],
    ["M5", 44.988, 83.1],
    ["M5", 44.988, 91.1],
    ["M5", 44.988, 99.1],
    ["M5", 50.388, 3.1],
    ["M5", 50.388, 11.1],
    ["M5", 50.388, 19.1],
    ["M5", 50.388, 27.1],
    ["M5", 50.388, 35.1],
    ["M5", 50.388, 43.1],
    ["M5", 50.388, 51.1],
    ["M5", 50.388, 59.1],
    ["M5", 50.388, 67.1],
    ["M5", 50.388, 75.1],
    ["M5", 50.388, 83.1],
    ["M5", 50.388, 91.1],
    ["M5", 50.388, 99.1],
    ["M5", 55.788, 3.1],
    ["M5", 55.788, 11.1],
    ["M5", 55.788, 19.1],
    ["M5", 55.788, 27.1],
    ["M5", 55.788, 35.1],
    ["M5", 55.788, 43.1],
    ["M5", 55.788, 51.1],
    ["M5", 55.788, 59.1],
    ["M5", 55.788, 67.1],
    ["M5", 55.788, 75.1],
    ["M5", 55.788, 83.1],
    ["M5", 55.788, 91.1],
    ["M5", 55.788, 99.1],
    ["M5", 61.188, 3.1],
    ["M5", 61.188, 11.1],
    ["M5", 61.188, 19.1],
    ["M5", 61.188, 27.1],
    ["M5", 61.188, 35.1],
    ["M5", 61.188, 43.1],
    ["M5", 61.188, 51.1],
    ["M5", 61.188, 59.1],
    ["M5", 61.188, 67.1],
    ["M5", 61.188, 75.1],
    ["M5", 61.188, 83.1],
    ["M5", 61.188, 91.1],
    ["M5", 61.188, 99.1],
    ["M5", 66.588, 3.1],
    ["M5", 66.588, 11.1],
    ["M5", 66.588, 19.1],
    ["M5", 66.588, 27.1],
    ["M5", 66.588, 35.1],
    ["M5", 66.588, 43.1],
    ["M5", 66.588, 51.1],
    ["M5", 66.588, 59.1],
    ["M5", 66.588, 67.1],
    ["M5", 66.588, 75.1],
    ["M5", 66.588, 83.1],
    ["M5", 66.588, 91.1],
    ["M5", 66.588, 99.1],
    ["M5", 71.988, 3.1],
    ["M5", 71.988, 11.1],
    ["M5", 71.988, 19.1],
    ["M5", 71.988, 27.1],
    ["M5", 71.988, 35.1],
    ["M5", 71.988, 43.1],
    ["M5", 71.988, 51.1],
    ["M5", 71.988, 59.1],
    ["M5", 71.988, 67.1],
    ["M5", 71.988, 75.1],
    ["M5", 71.988, 83.1],
    ["M5", 71.988, 91.1],
    ["M5", 71.988, 99.1],
    ["M5", 77.388, 3.1],
    ["M5", 77.388, 11.1],
    ["M5", 77.388, 19.1],
    ["M5", 77.388, 27.1],
    ["M5", 77.388, 35.1],
    ["M5", 77.388, 43.1],
    ["M5", 77.388, 51.1],
    ["M5", 77.388, 59.1],
    ["M5", 77.388, 67.1],
    ["M5", 77.388, 75.1],
    ["M5", 77.388, 83.1],
    ["M5", 77.388, 91.1],
    ["M5", 77.388, 99.1],
    ["M5", 82.788, 3.1],
    ["M5", 82.788, 11.1],
    ["M5", 82.788, 19.1],
    ["M5", 82.788, 27.1],
    ["M5", 82.788, 35.1],
    ["M5", 82.788, 43.1],
    ["M5", 82.788, 51.1],
    ["M5", 82.788, 59.1],
    ["M5", 82.788, 67.1],
    ["M5", 82.788, 75.1],
    ["M5", 82.788, 83.1],
    ["M5", 82.788, 91.1],
    ["M5", 82.788, 99.1],
    ["M5", 88.188, 3.1],
    ["M5", 88.188, 11.1],
    ["M5", 88.188, 19.1],
    ["M5", 88.188, 27.1],
    ["M5", 88.188, 35.1],
    ["M5", 88.188, 43.1],
    ["M5", 88.188, 51.1],
    ["M5", 88.188, 59.1],
    ["M5", 88.188, 67.1],
    ["M5", 88.188, 75.1],
    ["M5", 88.188, 83.1],
    ["M5", 88.188, 91.1],
    ["M5", 88.188, 99.1],
    ["M5", 93.588, 3.1],
    ["M5", 93.588, 11.1],
    ["M5", 93.588, 19.1],
    ["M5", 93.588, 27.1],
    ["M5", 93.588, 35.1],
    ["M5", 93.588, 43.1],
    ["M5", 93.588, 51.1],
    ["M5", 93.588, 59.1],
    ["M5", 93.588, 67.1],
    ["M5", 93.588, 75.1],
    ["M5", 93.588, 83.1],
    ["M5", 93.588, 91.1],
    ["M5", 93.588, 99.1],
    ["M5", 98.988, 3.1],
    ["M5", 98.988, 11.1],
    ["M5", 98.988, 19.1],
    ["M5", 98.988, 27.1],
    ["M5", 98.988, 35.1],
    ["M5", 98.988, 43.1],
    ["M5", 98.988, 51.1],
    ["M5", 98.988, 59.1],
    ["M5", 98.988, 67.1],
    ["M5", 98.988, 75.1],
    ["M5", 98.988, 83.1],
    ["M5", 98.988, 91.1],
    ["M5", 98.988, 99.1],
    ["M5", 104.388, 3.1],
    ["M5", 104.388, 11.1],
    ["M5", 104.388, 19.1],
    ["M5", 104.388, 27.1],
    ["M5", 104.388, 35.1],
    ["M5", 104.388, 43.1],
    ["M5", 104.388, 51.1],
    ["M5", 104.388, 59.1],
    ["M5", 104.388, 67.1],
    ["M5", 104.388, 75.1],
    ["M5", 104.388, 83.1],
    ["M5", 104.388, 91.1],
    ["M5", 104.388, 99.1],
    ["M5", 109.788, 3.1],
    ["M5", 109.788, 11.1],
    ["M5", 109.788, 19.1],
    ["M5", 109.788, 27.1],
    ["M5", 109.788, 35.1],
    ["M5", 109.788, 43.1],
    ["M5", 109.788, 51.1],
    ["M5", 109.788, 59.1],
    ["M5", 109.788, 67.1],
    ["M5", 109.788, 75.1],
    ["M5", 109.788, 83.1],
    ["M5", 109.788, 91.1],
    ["M5", 109.788, 99.1],
    ["M5", 115.188, 3.1],
    ["M5", 115.188, 11.1],
    ["M5", 115.188, 19.1],
    ["M5", 115.188, 27.1],
    ["M5", 115.188, 35.1],
    ["M5", 115.188, 43.1],
    ["M5", 115.188, 51.1],
    ["M5", 115.188, 59.1],
    ["M5", 115.188, 67.1],
    ["M5", 115.188, 75.1],
    ["M5", 115.188, 83.1],
    ["M5", 115.188, 91.1],
    ["M5", 115.188, 99.1],
    ["M5", 120.588, 3.1],
    ["M5", 120.588, 11.1],
    ["M5", 120.588, 19.1],
    ["M5", 120.588, 27.1],
    ["M5", 120.588, 35.1],
    ["M5", 120.588, 43.1],
    ["M5", 120.588, 51.1],
    ["M5", 120.588, 59.1],
    ["M5", 120.588, 67.1],
    ["M5", 120.588, 75.1],
    ["M5", 120.588, 83.1],
    ["M5", 120.588, 91.1],
    ["M5", 120.588, 99.1],
    ["M5", 125.988, 3.1],
    ["M5", 125.988, 11.1],
    ["M5", 125.988, 19.1],
    ["M5", 125.988, 27.1],
    ["M5", 125.988, 35.1],
    ["M5", 125.988, 43.1],
    ["M5", 125.988, 51.1],
    ["M5", 125.988, 59.1],
    ["M5", 125.988, 67.1],
    ["M5", 125.988, 75.1],
    ["M5", 125.988, 83.1],
    ["M5", 125.988, 91.1],
    ["M5", 125.988, 99.1],
    ["M5", 131.388, 3.1],
    ["M5", 131.388, 11.1],
    ["M5", 131.388, 19.1],
    ["M5", 131.388, 27.1],
    ["M5", 131.388, 35.1],
    ["M5", 131.388, 43.1],
    ["M5", 131.388, 51.1],
    ["M5", 131.388, 59.1],
    ["M5", 131.388, 67.1],
    ["M5", 131.388, 75.1],
    ["M5", 131.388, 83.1],
    ["M5", 131.388, 91.1],
    ["M5", 131.388, 99.1],
    ["M5", 136.788, 3.1],
    ["M5", 136.788, 11.1],
    ["M5", 136.788, 19.1],
    ["M5", 136.788, 27.1],
    ["M5", 136.788, 35.1],
    ["M5", 136.788, 43.1],
    ["M5", 136.788, 51.1],
    ["M5", 136.788, 59.1],
    ["M5", 136.788, 67.1],
    ["M5", 136.788, 75.1],
    ["M5", 136.788, 83.1],
    ["M5", 136.788, 91.1],
    ["M5", 136.788, 99.1],
    ["M5", 142.188, 3.1],
    ["M5", 142.188, 11.1],
    ["M5", 142.188, 19.1],
    ["M5", 142.188, 27.1],
    ["M5", 142.188, 35.1],
    ["M5", 142.188, 43.1],
    ["M5", 142.188, 51.1],
    ["M5", 142.188, 59.1],
    ["M5", 142.188, 67.1],
    ["M5", 142.188, 75.1],
    ["M5", 142.188, 83.1],
    ["M5", 142.188, 91.1],
    ["M5", 142.188, 99.1],
    ["M5", 147.588, 3.1],
    ["M5", 147.588, 11.1],
    ["M5", 147.588, 19.1],
    ["M5", 147.588, 27.1],
    ["M5", 147.588, 35.1],
    ["M5", 147.588, 43.1],
    ["M5", 147.588, 51.1],
    ["M5", 147.588, 59.1],
    ["M5", 147.588, 67.1],
    ["M5", 147.588, 75.1],
    ["M5", 147.588, 83.1],
    ["M5", 147.588, 91.1],
    ["M5", 147.588, 99.1],
    ["M5", 152.988, 3.1],
    ["M5", 152.988, 11.1],
    ["M5", 152.988, 19.1],
    ["M5", 152.988, 27.1],
    ["M5", 152.988, 35.1],
    ["M5", 152.988, 43.1],
    ["M5", 152.988, 51.1],
    ["M5", 152.988, 59.1],
    ["M5", 152.988, 67.1],
    ["M5", 152.988, 75.1],
    ["M5", 152.988, 83.1],
    ["M5", 152.988, 91.1],
    ["M5", 152.988, 99.1],
    ["M5", 158.388, 3.1],
    ["M5", 158.388, 11.1],
    ["M5", 158.388, 19.1],
    ["M5", 158.388, 27.1],
    ["M5", 158.388, 35.1],
    ["M5", 158.388, 43.1],
    ["M5", 158.388, 51.1],
    ["M5", 158.388, 59.1],
    ["M5", 158.388, 67.1],
    ["M5", 158.388, 75.1],
    ["M5", 158.388, 83.1],
    ["M5", 158.388, 91.1],
    ["M5", 158.388, 99.1],
    ["M5", 163.788, 3.1],
    ["M5", 163.788, 11.1],
    ["M5", 163.788, 19.1],
    ["M5", 163.788, 27.1],
    ["M5", 163.788, 35.1],
    ["M5", 163.788, 43.1],
    ["M5", 163.788, 51.1],
    ["M5", 163.788, 59.1],
    ["M5", 163.788, 67.1],
    ["M5", 163.788, 75.1],
    ["M5", 163.788, 83.1],
    ["M5", 163.788, 91.1],
    ["M5", 163.788, 99.1],
    ["M5", 169.188, 3.1],
    ["M5", 169.188, 11.1],
    ["M5", 169.188, 19.1],
    ["M5", 169.188, 27.1],
    ["M5", 169.188, 35.1],
    ["M5", 169.188, 43.1],
    ["M5", 169.188, 51.1],
    ["M5", 169.188, 59.1],
    ["M5", 169.188, 67.1],
    ["M5", 169.188, 75.1],
    ["M5", 169.188, 83.1],
    ["M5", 169.188, 91.1],
    ["M5", 169.188, 99.1],
    ["M5", 174.588, 3.1],
    ["M5", 174.588, 11.1],
    ["M5", 174.588, 19.1],
    ["M5", 174.588, 27.1],
    ["M5", 174.588, 35.1],
    ["M5", 174.588, 43.1],
    ["M5", 174.588, 51.1],
    ["M5", 174.588, 59.1],
    ["M5", 174.588, 67.1],
    ["M5", 174.588, 75.1],
    ["M5", 174.588, 83.1],
    ["M5", 174.588, 91.1],
    ["M5", 174.588, 99.1],
    ["M5", 179.988, 3.1],
    ["M5", 179.988, 11.1],
    ["M5", 179.988, 19.1],
    ["M5", 179.988, 27.1],
    ["M5", 179.988, 35.1],
    ["M5", 179.988, 43.1],
    ["M5", 179.988, 51.1],
    ["M5", 179.988, 59.1],
    ["M5", 179.988, 67.1],
    ["M5", 179.988, 75.1],
    ["M5", 179.988, 83.1],
    ["M5", 179.988, 91.1],
    ["M5", 179.988, 99.1],
]
VSS = [
    ["M5", 1.38, 7.1],
    ["M5", 1.38, 15.1],
    ["M5", 1.38, 23.1],
    ["M5", 1.38, 31.1],
    ["M5", 1.38, 39.1],
    ["M5", 1.38, 47.1],
    ["M5", 1.38, 55.1],
    ["M5", 1.38, 63.1],
    ["M5", 1.38, 71.1],
    ["M5", 1.38, 79.1],
    ["M5", 1.38, 87.1],
    ["M5", 1.38, 95.1],
    ["M5", 1.38, 103.1],
    ["M5", 6.78, 7.1],
    ["M5", 6.78, 15.1],
    ["M5", 6.78, 23.1],
    ["M5", 6.78, 31.1],
    ["M5", 6.78, 39.1],
    ["M5", 6.78, 47.1],
    ["M5", 6.78, 55.1],
    ["M5", 6.78, 63.1],
    ["M5", 6.78, 71.1],
    ["M5", 6.78, 79.1],
    ["M5", 6.78, 87.1],
    ["M5", 6.78, 95.1],
    ["M5", 6.78, 103.1],
    ["M5", 12.18, 7.1],
    ["M5", 12.18, 15.1],
    ["M5", 12.18, 23.1],
    ["M5", 12.18, 31.1],
    ["M5", 12.18, 39.1],
    ["M5", 12.18, 47.1],
    ["M5", 12.18, 55.1],
    ["M5", 12.18, 63.1],
    ["M5", 12.18, 71.1],
    ["M5", 12.18, 79.1],
    ["M5", 12.18, 87.1],
    ["M5", 12.18, 95.1],
    ["M5", 12.18, 103.1],
    ["M5", 17.58, 7.1],
    ["M5", 17.58, 15.1],
    ["M5", 17.58, 23.1],
    ["M5", 17.58, 31.1],
    ["M5", 17.58, 39.1],
    ["M5", 17.58, 47.1],
    ["M5", 17.58, 55.1],
    ["M5", 17.58, 63.1],
    ["M5", 17.58, 71.1],
    ["M5", 17.58, 79.1],
    ["M5", 17.58, 87.1],
    ["M5", 17.58, 95.1],
    ["M5", 17.58, 103.1],
    ["M5", 22.98, 7.1],
    ["M5", 22.98, 15.1],
    ["M5", 22.98, 23.1],
    ["M5", 22.98, 31.1],
    ["M5", 22.98, 39.1],
    ["M5", 22.98, 47.1],
    ["M5", 22.98, 55.1],
    ["M5", 22.98, 63.1],
    ["M5", 22.98, 71.1],
    ["M5", 22.98, 79.1],
    ["M5", 22.98, 87.1],
    ["M5", 22.98, 95.1],
    ["M5", 22.98, 103.1],
    ["M5", 28.38, 7.1],
    ["M5", 28.38, 15.1],
    ["M5", 28.38, 23.1],
    ["M5", 28.38, 31.1],
    ["M5", 28.38, 39.1],
    ["M5", 28.38, 47.1],
    ["M5", 28.38, 55.1],
    ["M5", 28.38, 63.1],
    ["M5", 28.38, 71.1],
    ["M5", 28.38, 79.1],
    ["M5", 28.38, 87.1],
    ["M5", 28.38, 95.1],
    ["M5", 28.38, 103.1],
    ["M5", 33.78, 7.1],
    ["M5", 33.78, 15.1],
    ["M5", 33.78, 23.1],
    ["M5", 33.78, 31.1],
    ["M5", 33.78, 39.1],
    ["M5", 33.78, 47.1],
    ["M5", 33.78, 55.1],
    ["M5", 33.78, 63.1],
    ["M5", 33.78, 71.1],
    ["M5", 33.78, 79.1],
    ["M5", 33.78, 87.1],
    ["M5", 33.78, 95.1],
    ["M5", 33.78, 103.1],
    ["M5", 39.18, 7.1],
    ["M5", 39.18, 15.1],
    ["M5", 39.18, 23.1],
    ["M5", 39.18, 31.1],
    ["M5", 39.18, 39.1],
    ["M5", 39.18, 47.1],
    ["M5", 39.18, 55.1],
    ["M5", 39.18, 63.1],
    ["M5", 39.18, 71.1],
    ["M5", 39.18, 79.1],
    ["M5", 39.18, 87.1],
    ["M5", 39.18, 95.1],
    ["M5", 39.18, 103.1],
    ["M5", 44.58, 7.1],
    ["M5", 44.58, 15.1],
    ["M5", 44.58, 23.1],
    ["M5", 44.58, 31.1],
    ["M5", 44.58, 39.1],
    ["M5", 44.58, 47.1],
    ["M5", 44.58, 55.1],
    ["M5", 44.58, 63.1],
    ["M5", 44.58, 71.1],
    ["M5", 44.58, 79.1],
    ["M5", 44.58, 87.1],
    ["M5", 44.58, 95.1],
    ["M5", 44.58, 103.1],
    ["M5", 49.98, 7.1],
    ["M5", 49.98, 15.1],
    ["M5", 49.98, 23.1],
    ["M5", 49.98, 31.1],
    ["M5", 49.98, 39.1],
    ["M5", 49.98, 47.1],
    ["M5", 49.98, 55.1],
    ["M5", 49.98, 63.1],
    ["M5", 49.98, 71.1],
    ["M5", 49.98, 79.1],
    ["M5", 49.98, 87.1],
    ["M5", 49.98, 95.1],
    ["M5", 49.98, 103.1],
    ["M5", 55.38, 7.1],
    ["M5", 55.38, 15.1],
    ["M5", 55.38, 23.1],
    ["M5", 55.38, 31.1],
    ["M5", 55.38, 39.1],
    ["M5", 55.38, 47.1],
    ["M5", 55.38, 55.1],
    ["M5", 55.38, 63.1],
    ["M5", 55.38, 71.1],
    ["M5", 55.38, 79.1],
    ["M5", 55.38, 87.1],
    ["M5", 55.38, 95.1],
    ["M5", 55.38, 103.1],
    ["M5", 60.78, 7.1],
    ["M5", 60.78, 15.1],
    ["M5", 60.78, 23.1],
    ["M5", 60.78, 31.1],
    ["M5", 60.78, 39.1],
    ["M5", 60.78, 47.1],
    ["M5", 60.78, 55.1],
    ["M5", 60.78, 63.1],
    ["M5", 60.78, 71.1],
    ["M5", 60.78, 79.1],
    ["M5", 60.78, 87.1],
    ["M5", 60.78, 95.1],
    ["M5", 60.78, 103.1],
    ["M5", 66.18, 7.1],
    ["M5", 66.18, 15.1],
    ["M5", 66.18, 23.1],
    ["M5", 66.18, 31.1],
    ["M5", 66.18, 39.1],
    ["M5", 66.18, 47.1],
    ["M5", 66.18, 55.1],
    ["M5", 66.18, 63.1],
    ["M5", 66.18, 71.1],
    ["M5", 66.18, 79.1],
    ["M5", 66.18, 87.1],
    ["M5", 66.18, 95.1],
    ["M5", 66.18, 103.1],
    ["M5", 71.58, 7.1],
    ["M5", 71.58, 15.1],
    ["M5", 71.58, 23.1],
    ["M5", 71.58, 31.1],
    ["M5", 71.58, 39.1],
    ["M5", 71.58, 47.1],
    ["M5", 71.58, 55.1],
    ["M5", 71.58, 63.1],
    ["M5", 71.58, 71.1],
    ["M5", 71.58, 79.1],
    ["M5", 71.58, 87.1],
    ["M5", 71.58, 95.1],
    ["M5", 71.58, 103.1],
    ["M5", 76.98, 7.1],
    ["M5", 76.98, 15.1],
    ["M5", 76.98, 23.1],
    ["M5", 76.98, 31.1],
    ["M5", 76.98, 39.1],
    ["M5", 76.98, 47.1],
    ["M5", 76.98, 55.1],
    ["M5", 76.98, 63.1],
    ["M5", 76.98, 71.1],
    ["M5", 76.98, 79.1],
    ["M5", 76.98, 87.1],
    ["M5", 76.98, 95.1],
    ["M5", 76.98, 103.1],
    ["M5", 82.38, 7.1],
    ["M5", 82.38, 15.1],
    ["M5", 82.38, 23.1],
    ["M5", 82.38, 31.1],
    ["M5", 82.38, 39.1],
    ["M5", 82.38, 47.1],
    ["M5", 82.38, 55.1],
    ["M5", 82.38, 63.1],
    ["M5", 82.38, 71.1],
    ["M5", 82.38, 79.1],
    ["M5", 82.38, 87.1],
    ["M5", 82.38, 95.1],
    ["M5", 82.38, 103.1],
    ["M5", 87.78, 7.1],
    ["M5", 87.78, 15.1],
    ["M5", 87.78, 23.1],
    ["M5", 87.78, 31.1],
    ["M5", 87.78, 39.1],
    ["M5", 87.78, 47.1],
    ["M5", 87.78, 55.1],
    ["M5", 87.78, 63.1],
    ["M5", 87.78, 71.1],
    ["M5", 87.78, 79.1],
    ["M5", 87.78, 87.1],
    ["M5", 87.78, 95.1],
    ["M5", 87.78, 103.1],
    ["M5", 93.18, 7.1],
    ["M5", 93.18, 15.1],
    ["M5", 93.18, 23.1],
    ["M5", 93.18, 31.1],
    ["M5", 93.18, 39.1],
    ["M5", 93.18, 47.1],
    ["M5", 93.18, 55.1],
    ["M5", 93.18, 63.1],
    ["M5", 93.18, 71.1],
    ["M5", 93.18, 79.1],
    ["M5", 93.18, 87.1],
    ["M5", 93.18, 95.1],
    ["M5", 93.18, 103.1],
    ["M5", 98.58, 7.1],
    ["M5", 98.58, 15.1],
    ["M5", 98.58, 23.1],
    ["M5", 98.58, 31.1],
    ["M5", 98.58, 39.1],
    ["M5", 98.58, 47.1],
    ["M5", 98.58, 55.1],
    ["M5", 98.58, 63.1],
    ["M5", 98.58, 71.1],
    ["M5", 98.58, 79.1],
    ["M5", 98.58, 87.1],
    ["M5", 98.58, 95.1],
    ["M5", 98.58, 103.1],
    ["M5", 103.98, 7.1],
    ["M5", 103.98, 15.1],
    ["M5", 103.98, 23.1],
    ["M5", 103.98, 31.1],
    ["M5", 103.98, 39.1],
    ["M5", 103.98, 47.1],
    ["M5", 103.98, 55.1],
    ["M5", 103.98, 63.1],
    ["M5", 103.98, 71.1],
    ["M5", 103.98, 79.1],
    ["M5", 103.98, 87.1],
    ["M5", 103.98, 95.1],
    ["M5", 103.98, 103.1],
    ["M5", 109.38, 7.1],
    ["M5", 109.38, 15.1],
    ["M5", 109.38, 23.1],
    ["M5", 109.38, 31.1],
    ["M5", 109.38, 39.1],
    ["M5", 109.38, 47.1],
    ["M5", 109.38, 55.1],
    ["M5", 109.38, 63.1],
    ["M5", 109.38, 71.1],
    ["M5", 109.38, 79.1],
    ["M5", 109.38, 87.1],
    ["M5", 109.38, 95.1],
    ["M5", 109.38, 103.1],
    ["M5", 114.78, 7.1],
    ["M5", 114.78, 15.1],
    ["M5", 114.78, 23.1],
    ["M5", 114.78, 31.1],
    ["M5", 114.78, 39.1],
    ["M5", 114.78, 47.1],
    ["M5", 114.78, 55.1],
    ["M5", 114.78, 63.1],
    ["M5", 114.78, 71.1],
    ["M5", 114.78, 79.1],
    ["M5", 114.78, 87.1],
    ["M5", 114.78, 95.1],
    ["M5", 114.78, 103.1],
    ["M5", 120.18, 7.1],
    ["M5", 120.18, 15.1],
    ["M5", 120.18, 23.1],
    ["M5", 120.18, 31.1],
    ["M5", 120.18, 39.1],
    ["M5", 120.18, 47.1],
    ["M5", 120.18, 55.1],
    ["M5", 120.18, 63.1],
    ["M5", 120.18, 71.1],
    ["M5", 120.18, 79.1],
    ["M5", 120.18, 87.1],
    ["M5", 120.18, 95.1],
    ["M5", 120.18, 103.1],
    ["M5", 125.58, 7.1],
    ["M5", 125.58, 15.1],
    ["M5", 125.58, 23.1],
    ["M5", 125.58, 31.1],
    ["M5", 125.58, 39.1],
    ["M5", 125.58, 47.1],
    ["M5", 125.58, 55.1],
    ["M5", 125.58, 63.1],
    ["M5", 125.58, 71.1],
    ["M5", 125.58, 79.1],
    ["M5", 125.58, 87.1],
    ["M5", 125.58, 95.1],
    ["M5", 125.58, 103.1],
    ["M5", 130.98, 7.1],
    ["M5", 130.98, 15.1],
    ["M5", 130.98, 23.1],
    ["M5", 130.98, 31.1],
    ["M5", 130.98, 39.1],
    ["M5", 130.98, 47.1],
    ["M5", 130.98, 55.1],
    ["M5", 130.98, 63.1],
    ["M5", 130.98, 71.1],
    ["M5", 130.98, 79.1],
    ["M5", 130.98, 87.1],
    ["M5", 130.98, 95.1],
    ["M5", 130.98, 103.1],
    ["M5", 136.38, 7.1],
    ["M5", 136.38, 15.1],
    ["M5", 136.38, 23.1],
    ["M5", 136.38, 31.1],
    ["M5", 136.38, 39.1],
    ["M5", 136.38, 47.1],
    ["M5", 136.38, 55.1],
    ["M5", 136.38, 63.1],
    ["M5", 136.38, 71.1],
    ["M5", 136.38, 79.1],
    ["M5", 136.38, 87.1],
    ["M5", 136.38, 95.1],
    ["M5", 136.38, 103.1],
    ["M5", 141.78, 7.1],
    ["M5", 141.78, 15.1],
    ["M5", 141.78, 23.1],
    ["M5", 141.78, 31.1],
    ["M5", 141.78, 39.1],
    ["M5", 141.78, 47.1],
    ["M5", 141.78, 55.1],
    ["M5", 141.78, 63.1],
    ["M5", 141.78, 71.1],
    ["M5", 141.78, 79.1],
    ["M5", 141.78, 87.1],
    ["M5", 141.78, 95.1],
    ["M5", 141.78, 103.1],
    ["M5", 147.18, 7.1],
    ["M5", 147.18, 15.1],
    ["M5", 147.18, 23.1],
    ["M5", 147.18, 31.1],
    ["M5", 147.18, 39.1],
    ["M5", 147.18, 47.1],
    ["M5", 147.18, 55.1],
    ["M5", 147.18, 63.1],
    ["M5", 147.18, 71.1],
    ["M5", 147.18, 79.1],
    ["M5", 147.18, 87.1],
    ["M5", 147.18, 95.1],
    ["M5", 147.18, 103.1],
    ["M5", 152.58, 7.1],
    ["M5", 152.58, 15.1],
    ["M5", 152.58, 23.1],
    ["M5", 152.58, 31.1],
    ["M5", 152.58, 39.1],
    ["M5", 152.58, 47.1],
    ["M5", 152.58, 55.1],
    ["M5", 152.58, 63.1],
    ["M5", 152.58, 71.1],
    ["M5", 152.58, 79.1],
    ["M5", 152.58, 87.1],
    ["M5", 152.58, 95.1],
    ["M5", 152.58, 103.1],
    ["M5", 157.98, 7.1],
    ["M5", 157.98, 15.1],
    ["M5", 157.98, 23.1],
    ["M5", 157.98, 31.1],
    ["M5", 157.98, 39.1],
    ["M5", 157.98, 47.1],
    ["M5", 157.98, 55.1],
    ["M5", 157.98, 63.1],
    ["M5", 157.98, 71.1],
    ["M5", 157.98, 79.1],
    ["M5", 157.98, 87.1],
    ["M5", 157.98, 95.1],
    ["M5", 157.98, 103.1],
    ["M5", 163.38, 7.1],
    ["M5", 163.38, 15.1],
    ["M5", 163.38, 23.1],
    ["M5", 163.38, 31.1],
    ["M5", 163.38, 39.1],
    ["M5", 163.38, 47.1],
    ["M5", 163.38, 55.1],
    ["M5", 163.38, 63.1],
    ["M5", 163.38, 71.1],
    ["M5", 163.38, 79.1],
    ["M5", 163.38, 87.1],
    ["M5", 163.38, 95.1],
    ["M5", 163.38, 103.1],
    ["M5", 168.78, 7.1],
    ["M5", 168.78, 15.1],
    ["M5", 168.78, 23.1],
    ["M5", 168.78, 31.1],
    ["M5", 168.78, 39.1],
    ["M5", 168.78, 47.1],
    ["M5", 168.78, 55.1],
    ["M5", 168.78, 63.1],
    ["M5", 168.78, 71.1],
    ["M5", 168.78, 79.1],
    ["M5", 168.78, 87.1],
    ["M5", 168.78, 95.1],
    ["M5", 168.78, 103.1],
    ["M5", 174.18, 7.1],
    ["M5", 174.18, 15.1],
    ["M5", 174.18, 23.1],
    ["M5", 174.18, 31.1],
    ["M5", 174.18, 39.1],
    ["M5", 174.18, 47.1],
    ["M5", 174.18, 55.1],
    ["M5", 174.18, 63.1],
    ["M5", 174.18, 71.1],
    ["M5", 174.18, 79.1],
    ["M5", 174.18, 87.1],
    ["M5", 174.18, 95.1],
    ["M5", 174.18, 103.1],
    ["M5", 179.58, 7.1],
    ["M5", 179.58, 15.1],
    ["M5", 179.58, 23.1],
    ["M5", 179.58, 31.1],
    ["M5", 179.58, 39.1],
    ["M5", 179.58, 47.1],
    ["M5", 179.58, 55.1],
    ["M5", 179.58, 63.1],
    ["M5", 179.58, 71.1],
    ["M5", 179.58, 79.1],
    ["M5", 179.58, 87.1],
    ["M5", 179.58, 95.1],
    ["M5", 179.58, 103.1],
]
# END OF POWER FEED
