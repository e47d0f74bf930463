# Tool calls of the project's later checks and ECO stages
# Kept apart from tools.mk, whose content the layout stages are stamped with.

# per-net layer ranges of the signal-integrity ECO's scratch routing
ECO_NET_LAYERS_HOOK = $(abspath tools/eco_net_layers.tcl)

# The windowed crosstalk estimate runs in the router's timer too, and sets its
# crosstalk terms through the hook.
CROSSTALK_WINDOWED_EXE = $(PNR_EXE) -no_init -no_splash -threads $(CROSSTALK_WINDOWED_THREADS) -exit
CROSSTALK_TERMS = $(TOOLS_DIR)/crosstalk_terms.tcl

# The glitch estimate's timer sessions run in the router's timer, one thread
# each unless the check pins another count.
GLITCH_EXE = $(PNR_EXE) -no_init -no_splash -threads $(GLITCH_THREADS) -exit
