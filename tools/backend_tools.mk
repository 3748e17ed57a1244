# tool commands for the layout stages after placement

BACKEND_THREADS := 4

# layout: laypnr SCRIPT with its log
BACKEND_RUN = laypnr -threads $(BACKEND_THREADS) -no_splash -log $(2) -exit $(1)
BACKEND_TOOL_VERSION = $(shell laypnr -version 2>/dev/null)

# The tree builder of laypnr trades skew for slack unless -max_skew bounds it, and may copy
# clock gates, which would give a branch more than its one gate. The stage's own settings
# fill in the values.
export LAYOUT_TREE_OPTIONS := -max_skew $$tree_max_skew -max_slew $$tree_max_slew -no_gate_clones

# errors, and constraints that name nothing
BACKEND_LOG_FAULTS := ^\[ERROR|\[WARNING STA-[0-9]+\] .*(not found|does nothing|names nothing)
