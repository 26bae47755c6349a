# ============================================================================
#  layout_options.mk              router options of the late layout stages
# ============================================================================

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
# 30 ps keeps the registers on port paths within sign-off's window around
# the mean arrival. -no_inverters keeps every leaf net in the clock's
# polarity, since the SRAM clock pins are hung on the tree after it is built.
# The slew aim is taken at the slow corner, below sign-off's 60 ps at typical.
CTS_ARGS = -no_inverters -max_skew 30 -max_slew 60

# M7 allows no shape wider than 0.64 um across its direction. laypnr's
# add_pdn_connect keeps the M7 pads of the grid's via stacks at minimum width.
PDN_STACK_ARGS = -min_width_layers M7
