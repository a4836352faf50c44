# ------------------------------------------------------------------
# handoff.mk
# Recipe that runs laypnr for the hand-off views
# ------------------------------------------------------------------

# $(1) is the script, $(2) its log and $(3) its environment. laypnr
# reads the router's own database, which OpenROAD cannot.
tools_handoff_run = env PALMAS_TOP=$(DESIGN_TOP) $(3) $(LAYPNR) -threads $(HANDOFF_THREADS) -no_splash -exit $(1) > $(2) 2>&1
