# USR sign-off settings of the final revision only
# None: the final revision drives the FCS status bit (pb_tuser[23]) from its FCS check, so the
# base revision's constant-output entry does not apply.
