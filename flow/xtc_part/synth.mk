export SYNTH_HDL_FRONTEND = slang

# ABC's area script maps for delay here; the stock speed script gave slower logic on this kit
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8491.8
export REMOVE_ABC_BUFFERS = 1

# Booth multipliers: the plain array put the lanes' product registers on the worst paths
export SYNTH_ARGS = -booth
