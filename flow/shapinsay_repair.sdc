# Shapinsay-FGX repair bounds of the flow

# Data slew bound
# Every repair stage holds transitions to about a tenth of the core period, well under the Liberty's
# 2.5 ns, so that long and heavily loaded nets get buffers. The sign-off modes hold only the core
# clock's data to it, because the bond pad pins that face the board's 10 pF cannot meet this bound.
set_max_transition 0.75 [current_design]
