export PLATFORM = asap7
export SYNTH_HDL_FRONTEND = slang

# Mixed Vt with LVT first, so that flops and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) and the early ABC pass give slow multipliers at
# this clock, so both are turned off and ABC maps the arithmetic for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# ABC times the logic between registers alone. Of the 941 ps period, clock-to-output
# (68 ps), setup (25 ps), uncertainty (28 ps) and the 5% late derate take about 150 ps,
# and wire a little more, so ABC aims at 750 ps. At 941 it built ripple carries.
export ABC_CLOCK_PERIOD_IN_PS = 750

export SYNTH_HIERARCHICAL ?= 0

# The fakeram views have no layout
export GDS_ALLOW_EMPTY = fake.*
