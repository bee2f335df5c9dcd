# zcull: the top level of Johor-ZCULL
kind = "block"
kit = "asap7"
cells = 28000                      # ceiling: twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5                  # the top grid's share of the 2% static drop per rail

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x64 = 1.5
fakeregfile_64x64 = 1.0

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# depth updates come from a farther neighbour
[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# each view takes a triangle every three clocks or better, the lower view counted
[[goal]]
figure = "bench_view_triangles_per_kcycle"
min = 320

# triangle in to result out without contention
[[goal]]
figure = "bench_latency_cycles"
max = 40

# the die that eight tiles at 60% utilization, channels of at most 12 um and
# the two bands give at about 4.5:1, set at RTL freeze (156,450 um2 then);
# room for the north band to grow by about 4 um, no more
[[goal]]
figure = "die_area_um2"
max = 160000
