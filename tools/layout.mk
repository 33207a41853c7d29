# the layout tool's command line for a script of the project's own, outside the numbered stages
# (ECO stages, port clocks). The Makefile includes this file after tools.mk.
LAYOUT_TOOL = $(LAYPNR) -threads $(THREADS) -no_splash -exit
