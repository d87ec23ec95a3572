# Leiria-EC top-level sign-off, 1.1 GHz grade: modes
# Included by the configurations of that grade, frozen and ECO layouts alike.

[[mode]]
name = "func"
sdc = ["sdc/leiria_ec_func_1100.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/leiria_ec_shift.sdc"]
