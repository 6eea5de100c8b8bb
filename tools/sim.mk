# ----------------------------------------------------------------------------
# sim.mk : simulator commands of the netlist checks
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------
SIM_TOOL           := poppy
SIM_THREADS        ?= 8
SIM_RUN             = $(SIM_TOOL) sim --threads $(SIM_THREADS)
SIM_TOP             = --top $(1)
SIM_INCLUDE         = -I $(1)
SIM_OPTION_FILE     = -f $(1)

# Time precision of every module, bench included, for periods off the
# bench's own 1 ps grid
SIM_PRECISION       = --timescale-override 1ns/$(1)

# Netlists run without specify blocks, so no delay or timing check applies
SIM_NETLIST_FLAGS  := -nospecify

# Start states. Four-state, with every register and memory unknown, needs no
# option. A zero start sets every register to 0, and a random start draws a
# two-state value for every register below the given instance.
SIM_ZERO_START     := --x-initial 0
SIM_RANDOM_START    = --two-state=random:$(1) --two-state-scope $(2)

# A random draw for the instances that option-file lines name, one line an
# instance with {scope} for its path. The simulator expands $NAME in option
# files, so the path is quoted to keep the $ of netlist register names.
SIM_RANDOM_SEED     = --two-state=random:$(1)
SIM_RANDOM_SCOPE   := --two-state-scope '{scope}'

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Functional models without delays, written from the Liberty files. Clock
# gates get none, and the project's own models stand in for them.
CELL_MODEL_TOOL    := gatesyn
SIM_CELL_MODELS     = $(CELL_MODEL_TOOL) models $(addprefix --lib ,$(1)) -o $(2)

SIM_TOOL_FILES     := tools/sim.mk
