CHECK_THREADS := 4

# the simulator: four states, netlists on the kit's cell models without their delays
SIMULATE := poppy sim --timescale 1ns/1ps --threads $(CHECK_THREADS)
SIM_NETLIST := -nospecify
SIM_FROM_ZERO := --x-initial 0 -initreg 0
sim_define = -D$(1)

# activity of a scope from a time in ps: $(call sim_activity,FILE,SCOPE,FROM_PS)
sim_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)

# One run of several side by side, at 1 ps throughout. The kit's cell models
# keep time to 10 ps, to which the delays of an SDF file would be rounded.
SIMULATE_ONE := poppy sim --timescale-override 1ns/1ps --threads 1

# the late delays of an SDF file on an instance, with a list of the timing checks that fail:
# $(call sim_delays,SDF,INSTANCE,LIST)
sim_delays = -sdf max:$(2)=$(1) -tchk_report $(3)

# what an SDF file annotated and how many timing checks failed from a time in ps on, from a run's log and list:
# $(call sim_annotation,LOG,LIST,FROM_PS)
sim_annotation = python3 tools/sim_annotation.py $(1) $(2) $(3)

# a script in the layout tool, which also times the flat design and reports its power
check_session = $(LAYOUT_TOOL) -threads $(CHECK_THREADS) -no_splash -exit $(1)

# reference, job and proof of one level: $(call check_equivalence,LEVEL,NETLIST,WORK,RTL)
check_equivalence = CHECK_THREADS=$(CHECK_THREADS) tools/check_equivalence.sh $(1) $(2) $(3) "$(4)"
