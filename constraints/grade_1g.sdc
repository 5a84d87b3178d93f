# ============================================================================
# grade_1g.sdc : fast grade, core_clk at 1 GHz
# ============================================================================
# Units: ps. Setup uncertainty, the coefficient port's budget and the
# crossing bounds follow this period.

set core_period 1000.0
