# Equivalence of a level's last netlist with its RTL

EQUIV_BUDGET_S ?= 1200

# $(call equivalence,top,rtl files,netlist,level folder,clocks,black boxes,removed outputs,constants)
# The checker refuses a path through a symbolic link, and build/ may be one, so it runs
# in the real path of the working folder.
equivalence = $(PYTHON) tools/equiv_job.py --synth-tool $(SYNTH_TOOL) --top $(1) --netlist $(3) \
	--folder $(4)/equiv --run-record $(4)/reports/synth/run.json --stages $(4)/stages \
	$(addprefix --clock ,$(5)) $(addprefix --blackbox ,$(6)) $(addprefix --remove-port ,$(7)) \
	$(addprefix --constant ,$(8)) --budget $(EQUIV_BUDGET_S) --threads $(THREADS) $(2) && \
	cd "$$(realpath $(4)/equiv)" && { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h "Verdict" run.log | tail -n 1; echo "$(1): exit $$status"; exit $$status; }
