# USR sign-off settings of the base revision only

[[allow]]
what = "constant_output"
names = ["pb_tuser[23]"]
reason = "the base revision drives the FCS status bit low, as the interface specifies"
