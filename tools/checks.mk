POPPY ?= poppy

# simulation of files.f in the current folder: $(call check_simulate,TOP)
check_simulate = $(POPPY) sim -f files.f --top $(1) --threads 4

# Netlists run with the kit's cell models, whose specify blocks are left out.
check_simulate_netlist = $(POPPY) sim -nospecify -f files.f --top $(1) --threads 4

# timing and layout scripts, given last
CHECK_TIMING = $(LAYPNR) -exit -no_init -no_splash -threads 4
