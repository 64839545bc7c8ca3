# ----------------------------------------------------------------------------
# lic_refine_r128.limits.toml   Derivative with 128-word reference banks, limits
# ----------------------------------------------------------------------------
kind = "block"
kit  = "asap7"
cells = 100000    # ceiling, twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3.0

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_128x64 = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.800

# Clocks, functional mode: the 1.25 GHz speed grade
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.120]

# Clocks, scan shift mode
[[timing.clock]]
name           = ["pclk"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]

# Port budgets, functional mode
[[timing.port]]
name      = ["ref_*"]
modes     = ["func"]
input_ns  = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name      = ["cur_*", "job_*"]
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["psel", "penable", "pwrite", "paddr", "pwdata", "pstrb", "pprot", "prdata", "pready", "pslverr"]
modes     = ["func"]
input_ns  = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Drivers and loads, every mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Throughput: cycles per candidate on 32x32 jobs, times samples per cycle
[[goal]]
figure = "bench_samples_per_cycle"
min    = 4
max    = 8

[[goal]]
figure = "candidate_sample_cycles"
value  = "bench_candidate_cycles * bench_samples_per_cycle"
max    = 1344

# Outline of the derivative: the 2.0 cells and spares with two 256x128 and
# eight 128x64 macros at 53% starting utilization, about 172.4 um square
[[goal]]
figure = "die_area_um2"
max    = 30400
