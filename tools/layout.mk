# Layout tool binding

# The router takes OpenROAD's command line and scripts, and runs the stock flow
LAYOUT_EXE ?= /usr/local/bin/laypnr
LAYOUT_TOOL_VARS = OPENROAD_EXE=$(LAYOUT_EXE)
