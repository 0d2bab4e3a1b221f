# TOOL INVOCATIONS
# Synthesis, place and route, and equivalence. The Makefile names only these variables.
RUN_SYNTH = gatesyn tools/synth.tcl
RUN_PNR = laypnr -exit -no_splash -threads $(THREADS)
RUN_EQUIV = eqcheck --config

# Synthesis messages that stop the flow: a constraint that could not be read or run is otherwise
# only a warning.
SYNTH_STOP_MESSAGES = SDC-002

# Wire estimates: sourced after the set-up's RC values by every layout stage and timing check.
# ESTIMATE_MODEL is fitted (per-layer values) or crowding (laypnr's rules forecast with each
# layer's crowding factors).
ESTIMATES_HOOK = tools/estimates.tcl
ESTIMATE_MODEL ?= fitted
export ESTIMATES_HOOK ESTIMATE_MODEL

# Options of the clock tree step that only laypnr has. Its tree builder spends skew on data paths
# unless -max_skew bounds it, and the port registers must stay within 45 ps of the mean arrival.
CTS_ARGS = -max_skew 30

# Options of hold repair that only laypnr has. By default its repair also pads ends that meet the
# hold margin narrowly; the flow's margins are set by the flow alone.
HOLD_REPAIR_ARGS = -hold_missed_only

# Versions, for the run records
TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version

# Simulation, in four states. The kit's cell models run without their timing blocks, and the
# name of the bench's top module follows the options.
RUN_SIM = poppy sim --threads 4 --build-threads 4 -nospecify --top
TOOL_VERSIONS += ; poppy --version
