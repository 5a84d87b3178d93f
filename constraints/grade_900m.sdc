# ============================================================================
# grade_900m.sdc : standard grade, core_clk at 900 MHz
# ============================================================================
# Units: ps. Setup uncertainty, the coefficient port's budget and the
# crossing bounds follow this period.

set core_period 1111.0
