# Leiria-EC top-level sign-off, 995 MHz grade: modes
# Included by the configurations of that grade, frozen and ECO layouts alike.

[[mode]]
name = "func"
sdc = ["sdc/leiria_ec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/leiria_ec_shift.sdc"]
