# place and route, four threads a run
LAYOUT_TOOL = laypnr -threads 4 -no_init -no_splash -exit
LAYOUT_LOG_OPTION = -log

# Bounds of laypnr's tree builder, which flow/cts.tcl passes on: a slew aim at the registers' clock pins
# under the 60 ps limit, and a skew bound, without which the builder spends skew on timing.
CLOCK_TREE_BOUNDS = -max_slew 55 -max_skew 30
export CLOCK_TREE_BOUNDS

# layout streaming
KLAYOUT_PYTHON = $(PYTHON_EXE)

# a constraint that matches nothing leaves one of these warnings in the stage log
LAYOUT_UNMATCHED = grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)'
