# Tile engine sign-off, 995 MHz grade: modes and port budgets
# Included by the configurations of that grade, frozen and ECO layouts alike.

[[mode]]
name = "func"
sdc = ["sdc/tile_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/tile_engine_shift.sdc"]

# Boundary budgets: each side of the engine boundary gets 40% of the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.015, 0.603]
output_ns = [0.0, 0.603]
optional = true

# Scan ports in shift, at 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.015, 6.0]
output_ns = [0.0, 6.0]

# Inputs' hold from the top's launch: 15 ps, and 10 ps on rst_n, in both modes
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.010, 0.603]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.010, 6.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
