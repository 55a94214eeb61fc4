# The top's bench tests all four copies where they stand, with the crossbar's own traffic.
[[extra_bench]]
top = "dca_tb"
files = [
    "rtl/dca_top_pkg.sv",
    "rtl/dca_sync.sv",
    "rtl/dca_sram_merge.sv",
    "rtl/dca_ring_regs.sv",
    "rtl/dca_ring_node.sv",
    "rtl/dca_axi_slave.sv",
    "rtl/dca_replay_queue.sv",
    "rtl/dca_arbiter.sv",
    "rtl/dca_prt.sv",
    "rtl/dca_xbar.sv",
    "rtl/dca_cxl_port.sv",
    "rtl/dca_top.sv",
    "tb/dca_tb_pkg.sv",
    "tb/dca_tb_nic.sv",
    "tb/dca_tb_host.sv",
    "tb/dca_tb_ring.sv",
    "tb/dca_tb_checker.sv",
    "tb/dca_tb.sv",
]
plusargs = [
    "+test=workload +seed=1",
    "+test=traffic +seed=1",
    "+test=traffic +seed=2",
    "+test=stress +seed=3",
    "+test=stress +seed=4",
    "+test=races +seed=5",
    "+test=ordering +seed=6",
    "+test=errors +seed=7",
    "+test=ring +seed=8",
    "+test=resets +seed=9",
    "+test=review +seed=10",
    "+test=second_review +seed=11",
]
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

# The top's merge macros appear only in the extra bench, which is the top's.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# CROSSBAR PORT BUDGETS
# The partition's share of the crossbar cycle, derived in the plan's section on port budgets. A
# request leaves a top register on the same balanced tree and crosses the band, and the top owes these
# pins 30 ps after the mean arrival; the top's hold checks at the pins hold it to that.
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.03, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The top's scan-in ports drive the scan inputs straight, and the scan outputs go to the top's
# lockup latches, so the partition keeps 250 ps of the functional cycle on these pins.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 1.0]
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
name = ["req_*"]
modes = ["shift"]
input_ns = [0.03, 5.0]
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
    ["M5", 1.788, 3.3],
    ["M5", 1.788, 9.3],
    ["M5", 1.788, 15.3],
    ["M5", 1.788, 21.3],
    ["M5", 1.788, 27.3],
    ["M5", 1.788, 33.3],
    ["M5", 1.788, 39.3],
    ["M5", 1.788, 45.3],
    ["M5", 1.788, 51.3],
    ["M5", 1.788, 57.3],
    ["M5", 1.788, 63.3],
    ["M5", 1.788, 69.3],
    ["M5", 1.788, 75.3],
    ["M5", 1.788, 81.3],
    ["M5", 1.788, 87.3],
    ["M5", 1.788, 93.3],
    ["M5", 1.788, 99.3],
    ["M5", 7.188, 3.3],
    ["M5", 7.188, 9.3],
    ["M5", 7.188, 15.3],
    ["M5", 7.188, 21.3],
    ["M5", 7.188, 27.3],
    ["M5", 7.188, 33.3],
    ["M5", 7.188, 39.3],
    ["M5", 7.188, 45.3],
    ["M5", 7.188, 51.3],
    ["M5", 7.188, 57.3],
    ["M5", 7.188, 63.3],
    ["M5", 7.188, 69.3],
    ["M5", 7.188, 75.3],
    ["M5", 7.188, 81.3],
    ["M5", 7.188, 87.3],
    ["M5", 7.188, 93.3],
    ["M5", 7.188, 99.3],
    ["M5", 12.588, 3.3],
    ["M5", 12.588, 9.3],
    ["M5", 12.588, 15.3],
    ["M5", 12.588, 21.3],
    ["M5", 12.588, 27.3],
    ["M5", 12.588, 33.3],
    ["M5", 12.588, 39.3],
    ["M5", 12.588, 45.3],
    ["M5", 12.588, 51.3],
    ["M5", 12.588, 57.3],
    ["M5", 12.588, 63.3],
    ["M5", 12.588, 69.3],
    ["M5", 12.588, 75.3],
    ["M5", 12.588, 81.3],
    ["M5", 12.588, 87.3],
    ["M5", 12.588, 93.3],
    ["M5", 12.588, 99.3],
    ["M5", 17.988, 3.3],
    ["M5", 17.988, 9.3],
    ["M5", 17.988, 15.3],
    ["M5", 17.988, 21.3],
    ["M5", 17.988, 27.3],
    ["M5", 17.988, 33.3],
    ["M5", 17.988, 39.3],
    ["M5", 17.988, 45.3],
    ["M5", 17.988, 51.3],
    ["M5", 17.988, 57.3],
    ["M5", 17.988, 63.3],
    ["M5", 17.988, 69.3],
    ["M5", 17.988, 75.3],
    ["M5", 17.988, 81.3],
    ["M5", 17.988, 87.3],
    ["M5", 17.988, 93.3],
    ["M5", 17.988, 99.3],
    ["M5", 23.388, 3.3],
    ["M5", 23.388, 9.3],
    ["M5", 23.388, 15.3],
    ["M5", 23.388, 21.3],
    ["M5", 23.388, 27.3],
    ["M5", 23.388, 33.3],
    ["M5", 23.388, 39.3],
    ["M5", 23.388, 45.3],
    ["M5", 23.388, 51.3],
    ["M5", 23.388, 57.3],
    ["M5", 23.388, 63.3],
    ["M5", 23.388, 69.3],
    ["M5", 23.388, 75.3],
    ["M5", 23.388, 81.3],
    ["M5", 23.388, 87.3],
    ["M5", 23.388, 93.3],
    ["M5", 23.388, 99.3],
    ["M5", 28.788, 3.3],
    ["M5", 28.788, 9.3],
    ["M5", 28.788, 15.3],
    ["M5", 28.788, 21.3],
    ["M5", 28.788, 27.3],
    ["M5", 28.788, 33.3],
    ["M5", 28.788, 39.3],
    ["M5", 28.788, 45.3],
    ["M5", 28.788, 51.3],
    ["M5", 28.788, 57.3],
    ["M5", 28.788, 63.3],
    ["M5", 28.788, 69.3],
    ["M5", 28.788, 75.3],
    ["M5", 28.788, 81.3],
    ["M5", 28.788, 87.3],
    ["M5", 28.788, 93.3],
    ["M5", 28.788, 99.3],
    ["M5", 34.188, 3.3],
    ["M5", 34.188, 9.3],
    ["M5", 34.188, 15.3],
    ["M5", 34.188, 21.3],
    ["M5", 34.188, 27.3],
    ["M5", 34.188, 33.3],
    ["M5", 34.188, 39.3],
    ["M5", 34.188, 45.3],
    ["M5", 34.188, 51.3],
    ["M5", 34.188, 57.3],
    ["M5", 34.188, 63.3],
    ["M5", 34.188, 69.3],
    ["M5", 34.188, 75.3],
    ["M5", 34.188, 81.3],
    ["M5", 34.188, 87.3],
    ["M5", 34.188, 93.3],
    ["M5", 34.188, 99.3],
    ["M5", 39.588, 3.3],
    ["M5", 39.588, 9.3],
    ["M5", 39.588, 15.3],
    ["M5", 39.588, 21.3],
    ["M5", 39.588, 27.3],
    ["M5", 39.588, 33.3],
    ["M5", 39.588, 39.3],
    ["M5", 39.588, 45.3],
    ["M5", 39.588, 51.3],
    ["M5", 39.588, 57.3],
    ["M5", 39.588, 63.3],
    ["M5", 39.588, 69.3],
    ["M5", 39.588, 75.3],
    ["M5", 39.588, 81.3],
    ["M5", 39.588, 87.3],
    ["M5", 39.588, 93.3],
    ["M5", 39.588, 99.3],
    ["M5", 44.988, 3.3],
    ["M5", 44.988, 9.3],
    ["M5", 44.988, 15.3],
    ["M5", 44.988, 21.3],
    ["M5", 44.988, 27.3],
    ["M5", 44.988, 33.3],
    ["M5", 44.988, 39.3],
    ["M5", 44.988, 45.3],
    ["M5", 44.988, 51.3],
    ["M5", 44.988, 57.3],
    ["M5", 44.988, 63.3],
    ["M5", 44.988, 69.3],
    ["M5", 44.988, 75.3],
    ["M5", 44.988, 81.3],
    ["M5", 44.988, 87.3],
    ["M5", 44.988, 93.3],
    ["M5", 44.988, 99.3],
    ["M5", 50.388, 3.3],
    ["M5", 50.388, 9.3],
    ["M5", 50.388, 15.3],
    ["M5", 50.388, 21.3],
    ["M5", 50.388, 27.3],
    ["M5", 50.388, 33.3],
    ["M5", 50.388, 39.3],
    ["M5", 50.388, 45.3],
    ["M5", 50.388, 51.3],
    ["M5", 50.388, 57.3],
    ["M5", 50.388, 63.3],
    ["M5", 50.388, 69.3],
    ["M5", 50.388, 75.3],
    ["M5", 50.388, 81.3],
    ["M5", 50.388, 87.3],
    ["M5", 50.388, 93.3],
    ["M5", 50.388, 99.3],
    ["M5", 55.788, 3.3],
    ["M5", 55.788, 9.3],
    ["M5", 55.788, 15.3],
    ["M5", 55.788, 21.3],
    ["M5", 55.788, 27.3],
    ["M5", 55.788, 33.3],
    ["M5", 55.788, 39.3],
    ["M5", 55.788, 45.3],
    ["M5", 55.788, 51.3],
    ["M5", 55.788, 57.3],
    ["M5", 55.788, 63.3],
    ["M5", 55.788, 69.3],
    ["M5", 55.788, 75.3],
    ["M5", 55.788, 81.3],
    ["M5", 55.788, 87.3],
    ["M5", 55.788, 93.3],
    ["M5", 55.788, 99.3],
    ["M5", 61.188, 3.3],
    ["M5", 61.188, 9.3],
    ["M5", 61.188, 15.3],
    ["M5", 61.188, 21.3],
    ["M5", 61.188, 27.3],
    ["M5", 61.188, 33.3],
    ["M5", 61.188, 39.3],
    ["M5", 61.188, 45.3],
    ["M5", 61.188, 51.3],
    ["M5", 61.188, 57.3],
    ["M5", 61.188, 63.3],
    ["M5", 61.188, 69.3],
    ["M5", 61.188, 75.3],
    ["M5", 61.188, 81.3],
    ["M5", 61.188, 87.3],
    ["M5", 61.188, 93.3],
    ["M5", 61.188, 99.3],
    ["M5", 66.588, 3.3],
    ["M5", 66.588, 9.3],
    ["M5", 66.588, 15.3],
    ["M5", 66.588, 21.3],
    ["M5", 66.588, 27.3],
    ["M5", 66.588, 33.3],
    ["M5", 66.588, 39.3],
    ["M5", 66.588, 45.3],
    ["M5", 66.588, 51.3],
    ["M5", 66.588, 57.3],
    ["M5", 66.588, 63.3],
    ["M5", 66.588, 69.3],
    ["M5", 66.588, 75.3],
    ["M5", 66.588, 81.3],
    ["M5", 66.588, 87.3],
    ["M5", 66.588, 93.3],
    ["M5", 66.588, 99.3],
    ["M5", 71.988, 3.3],
    ["M5", 71.988, 9.3],
    ["M5", 71.988, 15.3],
    ["M5", 71.988, 21.3],
    ["M5", 71.988, 27.3],
    ["M5", 71.988, 33.3],
    ["M5", 71.988, 39.3],
    ["M5", 71.988, 45.3],
    ["M5", 71.988, 51.3],
    ["M5", 71.988, 57.3],
    ["M5", 71.988, 63.3],
    ["M5", 71.988, 69.3],
    ["M5", 71.988, 75.3],
    ["M5", 71.988, 81.3],
    ["M5", 71.988, 87.3],
    ["M5", 71.988, 93.3],
    ["M5", 71.988, 99.3],
    ["M5", 77.388, 3.3],
    ["M5", 77.388, 9.3],
    ["M5", 77.388, 15.3],
    ["M5", 77.388, 21.3],
    ["M5", 77.388, 27.3],
    ["M5", 77.388, 33.3],
    ["M5", 77.388, 39.3],
    ["M5", 77.388, 45.3],
    ["M5", 77.388, 51.3],
    ["M5", 77.388, 57.3],
    ["M5", 77.388, 63.3],
    ["M5", 77.388, 69.3],
    ["M5", 77.388, 75.3],
    ["M5", 77.388, 81.3],
    ["M5", 77.388, 87.3],
    ["M5", 77.388, 93.3],
    ["M5", 77.388, 99.3],
    ["M5", 82.788, 3.3],
    ["M5", 82.788, 9.3],
    ["M5", 82.788, 15.3],
    ["M5", 82.788, 21.3],
    ["M5", 82.788, 27.3],
    ["M5", 82.788, 33.3],
    ["M5", 82.788, 39.3],
    ["M5", 82.788, 45.3],
    ["M5", 82.788, 51.3],
    ["M5", 82.788, 57.3],
    ["M5", 82.788, 63.3],
    ["M5", 82.788, 69.3],
    ["M5", 82.788, 75.3],
    ["M5", 82.788, 81.3],
    ["M5", 82.788, 87.3],
    ["M5", 82.788, 93.3],
    ["M5", 82.788, 99.3],
    ["M5", 88.188, 3.3],
    ["M5", 88.188, 9.3],
    ["M5", 88.188, 15.3],
    ["M5", 88.188, 21.3],
    ["M5", 88.188, 27.3],
    ["M5", 88.188, 33.3],
    ["M5", 88.188, 39.3],
    ["M5", 88.188, 45.3],
    ["M5", 88.188, 51.3],
    ["M5", 88.188, 57.3],
    ["M5", 88.188, 63.3],
    ["M5", 88.188, 69.3],
    ["M5", 88.188, 75.3],
    ["M5", 88.188, 81.3],
    ["M5", 88.188, 87.3],
    ["M5", 88.188, 93.3],
    ["M5", 88.188, 99.3],
    ["M5", 93.588, 3.3],
    ["M5", 93.588, 9.3],
    ["M5", 93.588, 15.3],
    ["M5", 93.588, 21.3],
    ["M5", 93.588, 27.3],
    ["M5", 93.588, 33.3],
    ["M5", 93.588, 39.3],
    ["M5", 93.588, 45.3],
    ["M5", 93.588, 51.3],
    ["M5", 93.588, 57.3],
    ["M5", 93.588, 63.3],
    ["M5", 93.588, 69.3],
    ["M5", 93.588, 75.3],
    ["M5", 93.588, 81.3],
    ["M5", 93.588, 87.3],
    ["M5", 93.588, 93.3],
    ["M5", 93.588, 99.3],
    ["M5", 98.988, 3.3],
    ["M5", 98.988, 9.3],
    ["M5", 98.988, 15.3],
    ["M5", 98.988, 21.3],
    ["M5", 98.988, 27.3],
    ["M5", 98.988, 33.3],
    ["M5", 98.988, 39.3],
    ["M5", 98.988, 45.3],
    ["M5", 98.988, 51.3],
    ["M5", 98.988, 57.3],
    ["M5", 98.988, 63.3],
    ["M5", 98.988, 69.3],
    ["M5", 98.988, 75.3],
    ["M5", 98.988, 81.3],
    ["M5", 98.988, 87.3],
    ["M5", 98.988, 93.3],
    ["M5", 98.988, 99.3],
    ["M5", 104.388, 3.3],
    ["M5", 104.388, 9.3],
    ["M5", 104.388, 15.3],
    ["M5", 104.388, 21.3],
    ["M5", 104.388, 27.3],
    ["M5", 104.388, 33.3],
    ["M5", 104.388, 39.3],
    ["M5", 104.388, 45.3],
    ["M5", 104.388, 51.3],
    ["M5", 104.388, 57.3],
    ["M5", 104.388, 63.3],
    ["M5", 104.388, 69.3],
    ["M5", 104.388, 75.3],
    ["M5", 104.388, 81.3],
    ["M5", 104.388, 87.3],
    ["M5", 104.388, 93.3],
    ["M5", 104.388, 99.3],
    ["M5", 109.788, 3.3],
    ["M5", 109.788, 9.3],
    ["M5", 109.788, 15.3],
    ["M5", 109.788, 21.3],
    ["M5", 109.788, 27.3],
    ["M5", 109.788, 33.3],
    ["M5", 109.788, 39.3],
    ["M5", 109.788, 45.3],
    ["M5", 109.788, 51.3],
    ["M5", 109.788, 57.3],
    ["M5", 109.788, 63.3],
    ["M5", 109.788, 69.3],
    ["M5", 109.788, 75.3],
    ["M5", 109.788, 81.3],
    ["M5", 109.788, 87.3],
    ["M5", 109.788, 93.3],
    ["M5", 109.788, 99.3],
    ["M5", 115.188, 3.3],
    ["M5", 115.188, 9.3],
    ["M5", 115.188, 15.3],
    ["M5", 115.188, 21.3],
    ["M5", 115.188, 27.3],
    ["M5", 115.188, 33.3],
    ["M5", 115.188, 39.3],
    ["M5", 115.188, 45.3],
    ["M5", 115.188, 51.3],
    ["M5", 115.188, 57.3],
    ["M5", 115.188, 63.3],
    ["M5", 115.188, 69.3],
    ["M5", 115.188, 75.3],
    ["M5", 115.188, 81.3],
    ["M5", 115.188, 87.3],
    ["M5", 115.188, 93.3],
    ["M5", 115.188, 99.3],
    ["M5", 120.588, 3.3],
    ["M5", 120.588, 9.3],
    ["M5", 120.588, 15.3],
    ["M5", 120.588, 21.3],
    ["M5", 120.588, 27.3],
    ["M5", 120.588, 33.3],
    ["M5", 120.588, 39.3],
    ["M5", 120.588, 45.3],
    ["M5", 120.588, 51.3],
    ["M5", 120.588, 57.3],
    ["M5", 120.588, 63.3],
    ["M5", 120.588, 69.3],
    ["M5", 120.588, 75.3],
    ["M5", 120.588, 81.3],
    ["M5", 120.588, 87.3],
    ["M5", 120.588, 93.3],
    ["M5", 120.588, 99.3],
    ["M5", 125.988, 3.3],
    ["M5", 125.988, 9.3],
    ["M5", 125.988, 15.3],
    ["M5", 125.988, 21.3],
    ["M5", 125.988, 27.3],
    ["M5", 125.988, 33.3],
    ["M5", 125.988, 39.3],
    ["M5", 125.988, 45.3],
    ["M5", 125.988, 51.3],
    ["M5", 125.988, 57.3],
    ["M5", 125.988, 63.3],
    ["M5", 125.988, 69.3],
    ["M5", 125.988, 75.3],
    ["M5", 125.988, 81.3],
    ["M5", 125.988, 87.3],
    ["M5", 125.988, 93.3],
    ["M5", 125.988, 99.3],
    ["M5", 131.388, 3.3],
    ["M5", 131.388, 9.3],
    ["M5", 131.388, 15.3],
    ["M5", 131.388, 21.3],
    ["M5", 131.388, 27.3],
    ["M5", 131.388, 33.3],
    ["M5", 131.388, 39.3],
    ["M5", 131.388, 45.3],
    ["M5", 131.388, 51.3],
    ["M5", 131.388, 57.3],
    ["M5", 131.388, 63.3],
    ["M5", 131.388, 69.3],
    ["M5", 131.388, 75.3],
    ["M5", 131.388, 81.3],
    ["M5", 131.388, 87.3],
    ["M5", 131.388, 93.3],
    ["M5", 131.388, 99.3],
    ["M5", 136.788, 3.3],
    ["M5", 136.788, 9.3],
    ["M5", 136.788, 15.3],
    ["M5", 136.788, 21.3],
    ["M5", 136.788, 27.3],
    ["M5", 136.788, 33.3],
    ["M5", 136.788, 39.3],
    ["M5", 136.788, 45.3],
    ["M5", 136.788, 51.3],
    ["M5", 136.788, 57.3],
    ["M5", 136.788, 63.3],
    ["M5", 136.788, 69.3],
    ["M5", 136.788, 75.3],
    ["M5", 136.788, 81.3],
    ["M5", 136.788, 87.3],
    ["M5", 136.788, 93.3],
    ["M5", 136.788, 99.3],
    ["M5", 142.188, 3.3],
    ["M5", 142.188, 9.3],
    ["M5", 142.188, 15.3],
    ["M5", 142.188, 21.3],
    ["M5", 142.188, 27.3],
    ["M5", 142.188, 33.3],
    ["M5", 142.188, 39.3],
    ["M5", 142.188, 45.3],
    ["M5", 142.188, 51.3],
    ["M5", 142.188, 57.3],
    ["M5", 142.188, 63.3],
    ["M5", 142.188, 69.3],
    ["M5", 142.188, 75.3],
    ["M5", 142.188, 81.3],
    ["M5", 142.188, 87.3],
    ["M5", 142.188, 93.3],
    ["M5", 142.188, 99.3],
    ["M5", 147.588, 3.3],
    ["M5", 147.588, 9.3],
    ["M5", 147.588, 15.3],
    ["M5", 147.588, 21.3],
    ["M5", 147.588, 27.3],
    ["M5", 147.588, 33.3],
    ["M5", 147.588, 39.3],
    ["M5", 147.588, 45.3],
    ["M5", 147.588, 51.3],
    ["M5", 147.588, 57.3],
    ["M5", 147.588, 63.3],
    ["M5", 147.588, 69.3],
    ["M5", 147.588, 75.3],
    ["M5", 147.588, 81.3],
    ["M5", 147.588, 87.3],
    ["M5", 147.588, 93.3],
    ["M5", 147.588, 99.3],
    ["M5", 152.988, 3.3],
    ["M5", 152.988, 9.3],
    ["M5", 152.988, 15.3],
    ["M5", 152.988, 21.3],
    ["M5", 152.988, 27.3],
    ["M5", 152.988, 33.3],
    ["M5", 152.988, 39.3],
    ["M5", 152.988, 45.3],
    ["M5", 152.988, 51.3],
    ["M5", 152.988, 57.3],
    ["M5", 152.988, 63.3],
    ["M5", 152.988, 69.3],
    ["M5", 152.988, 75.3],
    ["M5", 152.988, 81.3],
    ["M5", 152.988, 87.3],
    ["M5", 152.988, 93.3],
    ["M5", 152.988, 99.3],
    ["M5", 158.388, 3.3],
    ["M5", 158.388, 9.3],
    ["M5", 158.388, 15.3],
    ["M5", 158.388, 21.3],
    ["M5", 158.388, 27.3],
    ["M5", 158.388, 33.3],
    ["M5", 158.388, 39.3],
    ["M5", 158.388, 45.3],
    ["M5", 158.388, 51.3],
    ["M5", 158.388, 57.3],
    ["M5", 158.388, 63.3],
    ["M5", 158.388, 69.3],
    ["M5", 158.388, 75.3],
    ["M5", 158.388, 81.3],
    ["M5", 158.388, 87.3],
    ["M5", 158.388, 93.3],
    ["M5", 158.388, 99.3],
    ["M5", 163.788, 3.3],
    ["M5", 163.788, 9.3],
    ["M5", 163.788, 15.3],
    ["M5", 163.788, 21.3],
    ["M5", 163.788, 27.3],
    ["M5", 163.788, 33.3],
    ["M5", 163.788, 39.3],
    ["M5", 163.788, 45.3],
    ["M5", 163.788, 51.3],
    ["M5", 163.788, 57.3],
    ["M5", 163.788, 63.3],
    ["M5", 163.788, 69.3],
    ["M5", 163.788, 75.3],
    ["M5", 163.788, 81.3],
    ["M5", 163.788, 87.3],
    ["M5", 163.788, 93.3],
    ["M5", 163.788, 99.3],
    ["M5", 169.188, 3.3],
    ["M5", 169.188, 9.3],
    ["M5", 169.188, 15.3],
    ["M5", 169.188, 21.3],
    ["M5", 169.188, 27.3],
    ["M5", 169.188, 33.3],
    ["M5", 169.188, 39.3],
    ["M5", 169.188, 45.3],
    ["M5", 169.188, 51.3],
    ["M5", 169.188, 57.3],
    ["M5", 169.188, 63.3],
    ["M5", 169.188, 69.3],
    ["M5", 169.188, 75.3],
    ["M5", 169.188, 81.3],
    ["M5", 169.188, 87.3],
    ["M5", 169.188, 93.3],
    ["M5", 169.188, 99.3],
    ["M5", 174.588, 3.3],
    ["M5", 174.588, 9.3],
    ["M5", 174.588, 15.3],
    ["M5", 174.588, 21.3],
    ["M5", 174.588, 27.3],
    ["M5", 174.588, 33.3],
    ["M5", 174.588, 39.3],
    ["M5", 174.588, 45.3],
    ["M5", 174.588, 51.3],
    ["M5", 174.588, 57.3],
    ["M5", 174.588, 63.3],
    ["M5", 174.588, 69.3],
    ["M5", 174.588, 75.3],
    ["M5", 174.588, 81.3],
    ["M5", 174.588, 87.3],
    ["M5", 174.588, 93.3],
    ["M5", 174.588, 99.3],
    ["M5", 179.988, 3.3],
    ["M5", 179.988, 9.3],
    ["M5", 179.988, 15.3],
    ["M5", 179.988, 21.3],
    ["M5", 179.988, 27.3],
    ["M5", 179.988, 33.3],
    ["M5", 179.988, 39.3],
    ["M5", 179.988, 45.3],
    ["M5", 179.988, 51.3],
    ["M5", 179.988, 57.3],
    ["M5", 179.988, 63.3],
    ["M5", 179.988, 69.3],
    ["M5", 179.988, 75.3],
    ["M5", 179.988, 81.3],
    ["M5", 179.988, 87.3],
    ["M5", 179.988, 93.3],
    ["M5", 179.988, 99.3],
]
VSS = [
    ["M5", 1.38, 6.3],
    ["M5", 1.38, 12.3],
    ["M5", 1.38, 18.3],
    ["M5", 1.38, 24.3],
    ["M5", 1.38, 30.3],
    ["M5", 1.38, 36.3],
    ["M5", 1.38, 42.3],
    ["M5", 1.38, 48.3],
    ["M5", 1.38, 54.3],
    ["M5", 1.38, 60.3],
    ["M5", 1.38, 66.3],
    ["M5", 1.38, 72.3],
    ["M5", 1.38, 78.3],
    ["M5", 1.38, 84.3],
    ["M5", 1.38, 90.3],
    ["M5", 1.38, 96.3],
    ["M5", 1.38, 102.3],
    ["M5", 6.78, 6.3],
    ["M5", 6.78, 12.3],
    ["M5", 6.78, 18.3],
    ["M5", 6.78, 24.3],
    ["M5", 6.78, 30.3],
    ["M5", 6.78, 36.3],
    ["M5", 6.78, 42.3],
    ["M5", 6.78, 48.3],
    ["M5", 6.78, 54.3],
    ["M5", 6.78, 60.3],
    ["M5", 6.78, 66.3],
    ["M5", 6.78, 72.3],
    ["M5", 6.78, 78.3],
    ["M5", 6.78, 84.3],
    ["M5", 6.78, 90.3],
    ["M5", 6.78, 96.3],
    ["M5", 6.78, 102.3],
    ["M5", 12.18, 6.3],
    ["M5", 12.18, 12.3],
    ["M5", 12.18, 18.3],
    ["M5", 12.18, 24.3],
    ["M5", 12.18, 30.3],
    ["M5", 12.18, 36.3],
    ["M5", 12.18, 42.3],
    ["M5", 12.18, 48.3],
    ["M5", 12.18, 54.3],
    ["M5", 12.18, 60.3],
    ["M5", 12.18, 66.3],
    ["M5", 12.18, 72.3],
    ["M5", 12.18, 78.3],
    ["M5", 12.18, 84.3],
    ["M5", 12.18, 90.3],
    ["M5", 12.18, 96.3],
    ["M5", 12.18, 102.3],
    ["M5", 17.58, 6.3],
    ["M5", 17.58, 12.3],
    ["M5", 17.58, 18.3],
    ["M5", 17.58, 24.3],
    ["M5", 17.58, 30.3],
    ["M5", 17.58, 36.3],
    ["M5", 17.58, 42.3],
    ["M5", 17.58, 48.3],
    ["M5", 17.58, 54.3],
    ["M5", 17.58, 60.3],
    ["M5", 17.58, 66.3],
    ["M5", 17.58, 72.3],
    ["M5", 17.58, 78.3],
    ["M5", 17.58, 84.3],
    ["M5", 17.58, 90.3],
    ["M5", 17.58, 96.3],
    ["M5", 17.58, 102.3],
    ["M5", 22.98, 6.3],
    ["M5", 22.98, 12.3],
    ["M5", 22.98, 18.3],
    ["M5", 22.98, 24.3],
    ["M5", 22.98, 30.3],
    ["M5", 22.98, 36.3],
    ["M5", 22.98, 42.3],
    ["M5", 22.98, 48.3],
    ["M5", 22.98, 54.3],
    ["M5", 22.98, 60.3],
    ["M5", 22.98, 66.3],
    ["M5", 22.98, 72.3],
    ["M5", 22.98, 78.3],
    ["M5", 22.98, 84.3],
    ["M5", 22.98, 90.3],
    ["M5", 22.98, 96.3],
    ["M5", 22.98, 102.3],
    ["M5", 28.38, 6.3],
    ["M5", 28.38, 12.3],
    ["M5", 28.38, 18.3],
    ["M5", 28.38, 24.3],
    ["M5", 28.38, 30.3],
    ["M5", 28.38, 36.3],
    ["M5", 28.38, 42.3],
    ["M5", 28.38, 48.3],
    ["M5", 28.38, 54.3],
    ["M5", 28.38, 60.3],
    ["M5", 28.38, 66.3],
    ["M5", 28.38, 72.3],
    ["M5", 28.38, 78.3],
    ["M5", 28.38, 84.3],
    ["M5", 28.38, 90.3],
    ["M5", 28.38, 96.3],
    ["M5", 28.38, 102.3],
    ["M5", 33.78, 6.3],
    ["M5", 33.78, 12.3],
    ["M5", 33.78, 18.3],
    ["M5", 33.78, 24.3],
    ["M5", 33.78, 30.3],
    ["M5", 33.78, 36.3],
    ["M5", 33.78, 42.3],
    ["M5", 33.78, 48.3],
    ["M5", 33.78, 54.3],
    ["M5", 33.78, 60.3],
    ["M5", 33.78, 66.3],
    ["M5", 33.78, 72.3],
    ["M5", 33.78, 78.3],
    ["M5", 33.78, 84.3],
    ["M5", 33.78, 90.3],
    ["M5", 33.78, 96.3],
    ["M5", 33.78, 102.3],
    ["M5", 39.18, 6.3],
    ["M5", 39.18, 12.3],
    ["M5", 39.18, 18.3],
    ["M5", 39.18, 24.3],
    ["M5", 39.18, 30.3],
    ["M5", 39.18, 36.3],
    ["M5", 39.18, 42.3],
    ["M5", 39.18, 48.3],
    ["M5", 39.18, 54.3],
    ["M5", 39.18, 60.3],
    ["M5", 39.18, 66.3],
    ["M5", 39.18, 72.3],
    ["M5", 39.18, 78.3],
    ["M5", 39.18, 84.3],
    ["M5", 39.18, 90.3],
    ["M5", 39.18, 96.3],
    ["M5", 39.18, 102.3],
    ["M5", 44.58, 6.3],
    ["M5", 44.58, 12.3],
    ["M5", 44.58, 18.3],
    ["M5", 44.58, 24.3],
    ["M5", 44.58, 30.3],
    ["M5", 44.58, 36.3],
    ["M5", 44.58, 42.3],
    ["M5", 44.58, 48.3],
    ["M5", 44.58, 54.3],
    ["M5", 44.58, 60.3],
    ["M5", 44.58, 66.3],
    ["M5", 44.58, 72.3],
    ["M5", 44.58, 78.3],
    ["M5", 44.58, 84.3],
    ["M5", 44.58, 90.3],
    ["M5", 44.58, 96.3],
    ["M5", 44.58, 102.3],
    ["M5", 49.98, 6.3],
    ["M5", 49.98, 12.3],
    ["M5", 49.98, 18.3],
    ["M5", 49.98, 24.3],
    ["M5", 49.98, 30.3],
    ["M5", 49.98, 36.3],
    ["M5", 49.98, 42.3],
    ["M5", 49.98, 48.3],
    ["M5", 49.98, 54.3],
    ["M5", 49.98, 60.3],
    ["M5", 49.98, 66.3],
    ["M5", 49.98, 72.3],
    ["M5", 49.98, 78.3],
    ["M5", 49.98, 84.3],
    ["M5", 49.98, 90.3],
    ["M5", 49.98, 96.3],
    ["M5", 49.98, 102.3],
    ["M5", 55.38, 6.3],
    ["M5", 55.38, 12.3],
    ["M5", 55.38, 18.3],
    ["M5", 55.38, 24.3],
    ["M5", 55.38, 30.3],
    ["M5", 55.38, 36.3],
    ["M5", 55.38, 42.3],
    ["M5", 55.38, 48.3],
    ["M5", 55.38, 54.3],
    ["M5", 55.38, 60.3],
    ["M5", 55.38, 66.3],
    ["M5", 55.38, 72.3],
    ["M5", 55.38, 78.3],
    ["M5", 55.38, 84.3],
    ["M5", 55.38, 90.3],
    ["M5", 55.38, 96.3],
    ["M5", 55.38, 102.3],
    ["M5", 60.78, 6.3],
    ["M5", 60.78, 12.3],
    ["M5", 60.78, 18.3],
    ["M5", 60.78, 24.3],
    ["M5", 60.78, 30.3],
    ["M5", 60.78, 36.3],
    ["M5", 60.78, 42.3],
    ["M5", 60.78, 48.3],
    ["M5", 60.78, 54.3],
    ["M5", 60.78, 60.3],
    ["M5", 60.78, 66.3],
    ["M5", 60.78, 72.3],
    ["M5", 60.78, 78.3],
    ["M5", 60.78, 84.3],
    ["M5", 60.78, 90.3],
    ["M5", 60.78, 96.3],
    ["M5", 60.78, 102.3],
    ["M5", 66.18, 6.3],
    ["M5", 66.18, 12.3],
    ["M5", 66.18, 18.3],
    ["M5", 66.18, 24.3],
    ["M5", 66.18, 30.3],
    ["M5", 66.18, 36.3],
    ["M5", 66.18, 42.3],
    ["M5", 66.18, 48.3],
    ["M5", 66.18, 54.3],
    ["M5", 66.18, 60.3],
    ["M5", 66.18, 66.3],
    ["M5", 66.18, 72.3],
    ["M5", 66.18, 78.3],
    ["M5", 66.18, 84.3],
    ["M5", 66.18, 90.3],
    ["M5", 66.18, 96.3],
    ["M5", 66.18, 102.3],
    ["M5", 71.58, 6.3],
    ["M5", 71.58, 12.3],
    ["M5", 71.58, 18.3],
    ["M5", 71.58, 24.3],
    ["M5", 71.58, 30.3],
    ["M5", 71.58, 36.3],
    ["M5", 71.58, 42.3],
    ["M5", 71.58, 48.3],
    ["M5", 71.58, 54.3],
    ["M5", 71.58, 60.3],
    ["M5", 71.58, 66.3],
    ["M5", 71.58, 72.3],
    ["M5", 71.58, 78.3],
    ["M5", 71.58, 84.3],
    ["M5", 71.58, 90.3],
    ["M5", 71.58, 96.3],
    ["M5", 71.58, 102.3],
    ["M5", 76.98, 6.3],
    ["M5", 76.98, 12.3],
    ["M5", 76.98, 18.3],
    ["M5", 76.98, 24.3],
    ["M5", 76.98, 30.3],
    ["M5", 76.98, 36.3],
    ["M5", 76.98, 42.3],
    ["M5", 76.98, 48.3],
    ["M5", 76.98, 54.3],
    ["M5", 76.98, 60.3],
    ["M5", 76.98, 66.3],
    ["M5", 76.98, 72.3],
    ["M5", 76.98, 78.3],
    ["M5", 76.98, 84.3],
    ["M5", 76.98, 90.3],
    ["M5", 76.98, 96.3],
    ["M5", 76.98, 102.3],
    ["M5", 82.38, 6.3],
    ["M5", 82.38, 12.3],
    ["M5", 82.38, 18.3],
    ["M5", 82.38, 24.3],
    ["M5", 82.38, 30.3],
    ["M5", 82.38, 36.3],
    ["M5", 82.38, 42.3],
    ["M5", 82.38, 48.3],
    ["M5", 82.38, 54.3],
    ["M5", 82.38, 60.3],
    ["M5", 82.38, 66.3],
    ["M5", 82.38, 72.3],
    ["M5", 82.38, 78.3],
    ["M5", 82.38, 84.3],
    ["M5", 82.38, 90.3],
    ["M5", 82.38, 96.3],
    ["M5", 82.38, 102.3],
    ["M5", 87.78, 6.3],
    ["M5", 87.78, 12.3],
    ["M5", 87.78, 18.3],
    ["M5", 87.78, 24.3],
    ["M5", 87.78, 30.3],
    ["M5", 87.78, 36.3],
    ["M5", 87.78, 42.3],
    ["M5", 87.78, 48.3],
    ["M5", 87.78, 54.3],
    ["M5", 87.78, 60.3],
    ["M5", 87.78, 66.3],
    ["M5", 87.78, 72.3],
    ["M5", 87.78, 78.3],
    ["M5", 87.78, 84.3],
    ["M5", 87.78, 90.3],
    ["M5", 87.78, 96.3],
    ["M5", 87.78, 102.3],
    ["M5", 93.18, 6.3],
    ["M5", 93.18, 12.3],
    ["M5", 93.18, 18.3],
    ["M5", 93.18, 24.3],
    ["M5", 93.18, 30.3],
    ["M5", 93.18, 36.3],
    ["M5", 93.18, 42.3],
    ["M5", 93.18, 48.3],
    ["M5", 93.18, 54.3],
    ["M5", 93.18, 60.3],
    ["M5", 93.18, 66.3],
    ["M5", 93.18, 72.3],
    ["M5", 93.18, 78.3],
    ["M5", 93.18, 84.3],
    ["M5", 93.18, 90.3],
    ["M5", 93.18, 96.3],
    ["M5", 93.18, 102.3],
    ["M5", 98.58, 6.3],
    ["M5", 98.58, 12.3],
    ["M5", 98.58, 18.3],
    ["M5", 98.58, 24.3],
    ["M5", 98.58, 30.3],
    ["M5", 98.58, 36.3],
    ["M5", 98.58, 42.3],
    ["M5", 98.58, 48.3],
    ["M5", 98.58, 54.3],
    ["M5", 98.58, 60.3],
    ["M5", 98.58, 66.3],
    ["M5", 98.58, 72.3],
    ["M5", 98.58, 78.3],
    ["M5", 98.58, 84.3],
    ["M5", 98.58, 90.3],
    ["M5", 98.58, 96.3],
    ["M5", 98.58, 102.3],
    ["M5", 103.98, 6.3],
    ["M5", 103.98, 12.3],
    ["M5", 103.98, 18.3],
    ["M5", 103.98, 24.3],
    ["M5", 103.98, 30.3],
    ["M5", 103.98, 36.3],
    ["M5", 103.98, 42.3],
    ["M5", 103.98, 48.3],
    ["M5", 103.98, 54.3],
    ["M5", 103.98, 60.3],
    ["M5", 103.98, 66.3],
    ["M5", 103.98, 72.3],
    ["M5", 103.98, 78.3],
    ["M5", 103.98, 84.3],
    ["M5", 103.98, 90.3],
    ["M5", 103.98, 96.3],
    ["M5", 103.98, 102.3],
    ["M5", 109.38, 6.3],
    ["M5", 109.38, 12.3],
    ["M5", 109.38, 18.3],
    ["M5", 109.38, 24.3],
    ["M5", 109.38, 30.3],
    ["M5", 109.38, 36.3],
    ["M5", 109.38, 42.3],
    ["M5", 109.38, 48.3],
    ["M5", 109.38, 54.3],
    ["M5", 109.38, 60.3],
    ["M5", 109.38, 66.3],
    ["M5", 109.38, 72.3],
    ["M5", 109.38, 78.3],
    ["M5", 109.38, 84.3],
    ["M5", 109.38, 90.3],
    ["M5", 109.38, 96.3],
    ["M5", 109.38, 102.3],
    ["M5", 114.78, 6.3],
    ["M5", 114.78, 12.3],
    ["M5", 114.78, 18.3],
    ["M5", 114.78, 24.3],
    ["M5", 114.78, 30.3],
    ["M5", 114.78, 36.3],
    ["M5", 114.78, 42.3],
    ["M5", 114.78, 48.3],
    ["M5", 114.78, 54.3],
    ["M5", 114.78, 60.3],
    ["M5", 114.78, 66.3],
    ["M5", 114.78, 72.3],
    ["M5", 114.78, 78.3],
    ["M5", 114.78, 84.3],
    ["M5", 114.78, 90.3],
    ["M5", 114.78, 96.3],
    ["M5", 114.78, 102.3],
    ["M5", 120.18, 6.3],
    ["M5", 120.18, 12.3],
    ["M5", 120.18, 18.3],
    ["M5", 120.18, 24.3],
    ["M5", 120.18, 30.3],
    ["M5", 120.18, 36.3],
    ["M5", 120.18, 42.3],
    ["M5", 120.18, 48.3],
    ["M5", 120.18, 54.3],
    ["M5", 120.18, 60.3],
    ["M5", 120.18, 66.3],
    ["M5", 120.18, 72.3],
    ["M5", 120.18, 78.3],
    ["M5", 120.18, 84.3],
    ["M5", 120.18, 90.3],
    ["M5", 120.18, 96.3],
    ["M5", 120.18, 102.3],
    ["M5", 125.58, 6.3],
    ["M5", 125.58, 12.3],
    ["M5", 125.58, 18.3],
    ["M5", 125.58, 24.3],
    ["M5", 125.58, 30.3],
    ["M5", 125.58, 36.3],
    ["M5", 125.58, 42.3],
    ["M5", 125.58, 48.3],
    ["M5", 125.58, 54.3],
    ["M5", 125.58, 60.3],
    ["M5", 125.58, 66.3],
    ["M5", 125.58, 72.3],
    ["M5", 125.58, 78.3],
    ["M5", 125.58, 84.3],
    ["M5", 125.58, 90.3],
    ["M5", 125.58, 96.3],
    ["M5", 125.58, 102.3],
    ["M5", 130.98, 6.3],
    ["M5", 130.98, 12.3],
    ["M5", 130.98, 18.3],
    ["M5", 130.98, 24.3],
    ["M5", 130.98, 30.3],
    ["M5", 130.98, 36.3],
    ["M5", 130.98, 42.3],
    ["M5", 130.98, 48.3],
    ["M5", 130.98, 54.3],
    ["M5", 130.98, 60.3],
    ["M5", 130.98, 66.3],
    ["M5", 130.98, 72.3],
    ["M5", 130.98, 78.3],
    ["M5", 130.98, 84.3],
    ["M5", 130.98, 90.3],
    ["M5", 130.98, 96.3],
    ["M5", 130.98, 102.3],
    ["M5", 136.38, 6.3],
    ["M5", 136.38, 12.3],
    ["M5", 136.38, 18.3],
    ["M5", 136.38, 24.3],
    ["M5", 136.38, 30.3],
    ["M5", 136.38, 36.3],
    ["M5", 136.38, 42.3],
    ["M5", 136.38, 48.3],
    ["M5", 136.38, 54.3],
    ["M5", 136.38, 60.3],
    ["M5", 136.38, 66.3],
    ["M5", 136.38, 72.3],
    ["M5", 136.38, 78.3],
    ["M5", 136.38, 84.3],
    ["M5", 136.38, 90.3],
    ["M5", 136.38, 96.3],
    ["M5", 136.38, 102.3],
    ["M5", 141.78, 6.3],
    ["M5", 141.78, 12.3],
    ["M5", 141.78, 18.3],
    ["M5", 141.78, 24.3],
    ["M5", 141.78, 30.3],
    ["M5", 141.78, 36.3],
    ["M5", 141.78, 42.3],
    ["M5", 141.78, 48.3],
    ["M5", 141.78, 54.3],
    ["M5", 141.78, 60.3],
    ["M5", 141.78, 66.3],
    ["M5", 141.78, 72.3],
    ["M5", 141.78, 78.3],
    ["M5", 141.78, 84.3],
    ["M5", 141.78, 90.3],
    ["M5", 141.78, 96.3],
    ["M5", 141.78, 102.3],
    ["M5", 147.18, 6.3],
    ["M5", 147.18, 12.3],
    ["M5", 147.18, 18.3],
    ["M5", 147.18, 24.3],
    ["M5", 147.18, 30.3],
    ["M5", 147.18, 36.3],
    ["M5", 147.18, 42.3],
    ["M5", 147.18, 48.3],
    ["M5", 147.18, 54.3],
    ["M5", 147.18, 60.3],
    ["M5", 147.18, 66.3],
    ["M5", 147.18, 72.3],
    ["M5", 147.18, 78.3],
    ["M5", 147.18, 84.3],
    ["M5", 147.18, 90.3],
    ["M5", 147.18, 96.3],
    ["M5", 147.18, 102.3],
    ["M5", 152.58, 6.3],
    ["M5", 152.58, 12.3],
    ["M5", 152.58, 18.3],
    ["M5", 152.58, 24.3],
    ["M5", 152.58, 30.3],
    ["M5", 152.58, 36.3],
    ["M5", 152.58, 42.3],
    ["M5", 152.58, 48.3],
    ["M5", 152.58, 54.3],
    ["M5", 152.58, 60.3],
    ["M5", 152.58, 66.3],
    ["M5", 152.58, 72.3],
    ["M5", 152.58, 78.3],
    ["M5", 152.58, 84.3],
    ["M5", 152.58, 90.3],
    ["M5", 152.58, 96.3],
    ["M5", 152.58, 102.3],
    ["M5", 157.98, 6.3],
    ["M5", 157.98, 12.3],
    ["M5", 157.98, 18.3],
    ["M5", 157.98, 24.3],
    ["M5", 157.98, 30.3],
    ["M5", 157.98, 36.3],
    ["M5", 157.98, 42.3],
    ["M5", 157.98, 48.3],
    ["M5", 157.98, 54.3],
    ["M5", 157.98, 60.3],
    ["M5", 157.98, 66.3],
    ["M5", 157.98, 72.3],
    ["M5", 157.98, 78.3],
    ["M5", 157.98, 84.3],
    ["M5", 157.98, 90.3],
    ["M5", 157.98, 96.3],
    ["M5", 157.98, 102.3],
    ["M5", 163.38, 6.3],
    ["M5", 163.38, 12.3],
    ["M5", 163.38, 18.3],
    ["M5", 163.38, 24.3],
    ["M5", 163.38, 30.3],
    ["M5", 163.38, 36.3],
    ["M5", 163.38, 42.3],
    ["M5", 163.38, 48.3],
    ["M5", 163.38, 54.3],
    ["M5", 163.38, 60.3],
    ["M5", 163.38, 66.3],
    ["M5", 163.38, 72.3],
    ["M5", 163.38, 78.3],
    ["M5", 163.38, 84.3],
    ["M5", 163.38, 90.3],
    ["M5", 163.38, 96.3],
    ["M5", 163.38, 102.3],
    ["M5", 168.78, 6.3],
    ["M5", 168.78, 12.3],
    ["M5", 168.78, 18.3],
    ["M5", 168.78, 24.3],
    ["M5", 168.78, 30.3],
    ["M5", 168.78, 36.3],
    ["M5", 168.78, 42.3],
    ["M5", 168.78, 48.3],
    ["M5", 168.78, 54.3],
    ["M5", 168.78, 60.3],
    ["M5", 168.78, 66.3],
    ["M5", 168.78, 72.3],
    ["M5", 168.78, 78.3],
    ["M5", 168.78, 84.3],
    ["M5", 168.78, 90.3],
    ["M5", 168.78, 96.3],
    ["M5", 168.78, 102.3],
    ["M5", 174.18, 6.3],
    ["M5", 174.18, 12.3],
    ["M5", 174.18, 18.3],
    ["M5", 174.18, 24.3],
    ["M5", 174.18, 30.3],
    ["M5", 174.18, 36.3],
    ["M5", 174.18, 42.3],
    ["M5", 174.18, 48.3],
    ["M5", 174.18, 54.3],
    ["M5", 174.18, 60.3],
    ["M5", 174.18, 66.3],
    ["M5", 174.18, 72.3],
    ["M5", 174.18, 78.3],
    ["M5", 174.18, 84.3],
    ["M5", 174.18, 90.3],
    ["M5", 174.18, 96.3],
    ["M5", 174.18, 102.3],
    ["M5", 179.58, 6.3],
    ["M5", 179.58, 12.3],
    ["M5", 179.58, 18.3],
    ["M5", 179.58, 24.3],
    ["M5", 179.58, 30.3],
    ["M5", 179.58, 36.3],
    ["M5", 179.58, 42.3],
    ["M5", 179.58, 48.3],
    ["M5", 179.58, 54.3],
    ["M5", 179.58, 60.3],
    ["M5", 179.58, 66.3],
    ["M5", 179.58, 72.3],
    ["M5", 179.58, 78.3],
    ["M5", 179.58, 84.3],
    ["M5", 179.58, 90.3],
    ["M5", 179.58, 96.3],
    ["M5", 179.58, 102.3],
]
# END OF POWER FEED
