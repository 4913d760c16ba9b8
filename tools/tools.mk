# Minette-DUP tool commands

# synthesis: the script takes the output folder, the thread count and the
# sources in compile order
SYNTHESIZE = gatesyn tools/synthesis.tcl

# layout: one Tcl stage a run
PLACE_ROUTE = laypnr -no_init -no_splash -exit

# layout hooks: the stages call these by name for the router's own commands
LAYOUT_HOOKS = tools/hooks
export LAYOUT_HOOKS

# simulation: file list, then options; netlists without specify blocks
SIMULATE = poppy sim
SIMULATE_NETLIST = poppy sim -nospecify --threads 4

# random start state: registers and memories under module $(1) start from
# values drawn with seed $(2), and that part runs in two states. -initreg is
# no substitute, because it sets only primitive tables and leaves RTL
# registers unknown.
SIMULATE_RANDOM_START = --two-state=random:$(2) --two-state-module $(1)

# equivalence: a job file
EQUIVALENCE = eqcheck --config

# files whose change redoes the stages that use these tools
TOOL_FILES = tools/tools.mk tools/synthesis.tcl
