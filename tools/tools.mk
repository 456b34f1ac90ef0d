# How each step of the flow is run

# Threads of every run. Two runs side by side (make -j2) stay within the machine's share.
THREADS := 4

# Synthesis
SYNTH        := gatesyn
SYNTH_EFFORT ?= medium

# run_synthesis: top, RTL files, SDC, output folder, black boxes
define run_synthesis
SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_BLACK_BOXES="$(5)" \
SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
$(SYNTH) tools/synth.tcl > $(4)/synth.log 2>&1
endef

# Layout
PNR := laypnr -exit -no_splash -threads $(THREADS)

# The router's own commands, which the layout scripts reach through the procedures of this file
LAYOUT_HOOKS := tools/layout.tcl

# run_layout: level, stage, input (netlist or database), output folder, optional environment and log name
define run_layout
LEVEL=$(1) STAGE=$(2) STAGE_IN=$(3) STAGE_OUT=$(4) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(5) $(PNR) flow/$(2).tcl > $(4)/$(2)$(if $(6),.$(6)).log 2>&1
endef

# The router's own commands of the final stage, which flow/final.tcl reaches through this file
FINAL_HOOKS := tools/final.tcl

# Pictures
VIEWER := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 2

# The final stage's slew judge (flow/slew_judge.tcl), which reads the layout as sign-off does
SLEW_JUDGE := openroad -exit -no_splash -threads 1

# Detailed routing, on a fixed set of cores, so that its result does not depend on the machine's load
ROUTE_THREADS := 8
ROUTE_CPUS    ?= 0-7

define run_routing
LEVEL=$(1) STAGE=$(2) STAGE_IN=$(3) STAGE_OUT=$(4) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(5) taskset -c $(ROUTE_CPUS) \
laypnr -exit -no_splash -threads $(ROUTE_THREADS) flow/$(2).tcl > $(4)/$(2).log 2>&1
endef
