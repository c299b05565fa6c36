# Tool commands of the flow. Only this folder names the tools.

SYNTH_CMD = gatesyn tools/synth.tcl
PNR_CMD   = laypnr -exit -no_init -threads $(THREADS)
SIM_CMD   = poppy sim
EQUIV_CMD = eqcheck --config

# the commands above, which CI checks for (make print-tools)
TOOLS = gatesyn laypnr poppy eqcheck

# the router's own options and steps, which the layout stages take from this
# hook file where it is given
export PNR_HOOKS = $(CURDIR)/tools/pnr_hooks.tcl

# synth_run TOP OUT SDC FILELIST [PARAM=VALUE or BOX=MODULE ..]
define synth_run
	mkdir -p $(2)
	$(SYNTH_CMD) $(1) $(2) $(3) $(4) $(THREADS) $(5) > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
	grep -E "FLOW-040|^cells" $(2)/synth.log
endef

# pnr_run SCRIPT LOG: one flow stage
define pnr_run
	mkdir -p $(dir $(2))
	$(PNR_CMD) $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)
endef

# equiv_run TOP FILELIST NETLIST STAGES WORKDIR [BOX]
define equiv_run
	bash tools/equiv.sh $(1) $(2) $(3) $(4) $(5) $(6) || (tail -5 $(5)/run.log 2>/dev/null; exit 1)
	grep -m1 -E "Verdict|EQUIVALENT" $(5)/run.log
endef

# equiv_planted TOP FILELIST NETLIST STAGES WORKDIR BOX REGISTER: the proof of
# a netlist copy with the gate before REGISTER swapped for its dual must end
# not equivalent (exit 1)
define equiv_planted
	PLANT='gate:$(7)' bash tools/equiv.sh $(1) $(2) $(3) $(4) $(5) $(6); status=$$?; \
	grep -m1 Verdict $(5)/run.log; \
	if [ $$status -ne 1 ]; then echo "planted gate before $(7): exit $$status, not 1"; exit 1; fi; \
	echo "planted: the gate before $(7) swapped, not equivalent"
endef

# equiv_planted_open TOP FILELIST NETLIST STAGES WORKDIR: an open value of the
# reference that the level's list lacks must stop the run (exit 6)
define equiv_planted_open
	PLANT=open bash tools/equiv.sh $(1) $(2) $(3) $(4) $(5); status=$$?; \
	if [ $$status -ne 6 ]; then echo "planted open value: exit $$status, not 6"; exit 1; fi; \
	echo "planted: an unlisted open value stops the proof"
endef

# sim_run TOP FILELIST WORKDIR [DEFINES]: a four-state run of a bench (RTL,
# or a netlist with the kit's cell models, timing checks off); exit 1 on
# $error, $fatal or a failed assertion. Relative paths in FILELIST count from
# the project's root.
sim_run = (mkdir -p $(3) && sed 's|^\([^/]\)|$(CURDIR)/\1|' $(2) > $(3)/files.f && cd $(3) && $(SIM_CMD) -f files.f --top $(1) --seed 1 -nospecify $(4) > run.log 2>&1)

# bench_run TOP FILELIST WORKDIR [PLUSARGS]: sim_run of a bench at the
# timescale that the sign-off gives the benches (1ns/1ps), for benches that
# set none themselves
bench_run = $(call sim_run,$(1),$(2),$(3),--timescale 1ns/1ps $(4))

# sim_dump_run TOP FILELIST WORKDIR [PLUSARGS]: sim_run on THREADS threads,
# with every signal dumped to WORKDIR/run.vcd
sim_dump_run = $(call sim_run,$(1),$(2),$(3),$(4) -vcd run.vcd --threads $(THREADS))
