# The front end gives each instance its own module, so the lockstep copies are matched by name.
# Keeping their boundary stops synthesis from sharing logic between copy A and copy B.
setattr -mod -set keep_hierarchy 1 {rtr_switch$*}

# The compare keeps its boundary too, so that placement can find it and fence it between the copies.
setattr -mod -set keep_hierarchy 1 {rtr_lockstep$*}
