# ============================================================================
#  layout_options.mk              router options of the late layout stages
# ============================================================================

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
# 30 ps keeps the registers on port paths within sign-off's window around
# the mean arrival. -no_inverters keeps every leaf net in the clock's
# polarity, since the SRAM clock pins are hung on the tree after it is built.
# The slew aim is taken at the slow corner, below sign-off's 60 ps at typical.
CTS_ARGS = -no_inverters -max_skew 30 -max_slew 60
