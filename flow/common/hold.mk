# ===========================================================================
# hold.mk : hold-pass settings that both levels share
# ===========================================================================

# Included by flow/eq_part/backend.mk and flow/slough_eq/backend.mk, whose
# PROJECT_ROOT it uses. flow/common/hold_repair.tcl reads these.

# The kit's delay cells, barred by the platform's dont-use list, are freed
# for the hold passes alone.
export EQ_HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# A delay cell on a macro pin, a load over EQ_HOLD_HEAVY_FF fF or an output
# slew over EQ_HOLD_SLEW_LIMIT less SLEW_MARGIN percent gets a buffer after
# it that meets the 90 ps slew limit at SS: BUFx2 reads 38 ps into 5.76 fF.
export EQ_HOLD_DRIVER_CELL = BUFx2_ASAP7_75t_L
export EQ_HOLD_HEAVY_FF    = 3
export EQ_HOLD_SLEW_LIMIT  = 90

# The derates that the hold passes set are read from the grade SDC.
export EQ_GRADE_SDC = $(PROJECT_ROOT)/constraints/common/grade.sdc
