# ==============================================================================
#  pin_wrong_edge.def              rename pin moved to the south edge
# ==============================================================================

PINS 1 ;
    - rn_disp_ready[0] + NET rn_disp_ready[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 70 )
        + PLACED ( 120036 0 ) N ;
END PINS
