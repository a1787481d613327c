# IDLE POWER
# Power of one copy with both clocks running, the configuration loaded over
# the ring and no traffic, on a final layout at TT. The simulation runs the
# layout's netlist from reset through the configuration and dumps a window
# of core cycles in which nothing moves at the ports. The library, LEF and
# cell model lists come from scripts/checks.mk.
#
# The name and the sign-off run folder of the SPEF follow the layout's
# folder (build/cie_spare/final gives spare and build/signoff/cie_spare).
IDLE_LAYOUT ?= build/cie_spare/final
idle_layout = $(notdir $(patsubst %/final,%,$(patsubst %/,%,$(IDLE_LAYOUT))))
IDLE_NAME ?= $(patsubst cie_%,%,$(idle_layout))
IDLE_SPEF ?= build/signoff/$(idle_layout)/parasitics/TT.spef
IDLE_SDC ?= $(FUNC_SDC)
# The core clock period of the simulation, when it is not 888.88 ps: +period_ns=N
IDLE_PLUSARGS ?=
IDLE_CONFIG ?= tests/cases/idle_config.hex
IDLE_CYCLES ?= 9000
IDLE_COPIES := 4
IDLE_MAX_UNANNOTATED := 1
IDLE_FIXED_MW := fakeram_256x128=3.0 fakeram7_256x32=1.0
IDLE_TB := tb/idle/cie_idle_tb.sv
IDLE_GATE_MODEL := tb/cie_tb_clock_gate_cell.sv
IDLE_GATE_CELL := ICGx1_ASAP7_75t_L
IDLE_TIMEOUT := 900
IDLE_THREADS := 4

.PHONY: idle_power idle_power_faults

# idle_run runs one measurement from the shell variables out, layout, spef,
# config and dump (the dump that the power script reads). Clock gates of
# other sizes than the bench's model, such as release 3.2's ICGx4 in front
# of the SRAMs, are simulated with copies of that model under their names.
idle_env = IDLE_LIBS='$(call check_libs,TT) $(CHECK_MACRO_LIBS)' IDLE_LEFS='$(CHECK_LEFS)' \
  IDLE_DEF=$$layout/$(TOP).def IDLE_SPEF=$$spef IDLE_SDC=$(IDLE_SDC) IDLE_VCD=$$dump \
  IDLE_SIM_LOG=$$out/sim.log IDLE_SCOPE=cie_idle_tb/dut IDLE_REPORT=$$out/idle_power.rpt \
  IDLE_COPIES=$(IDLE_COPIES) IDLE_FIXED_MW='$(IDLE_FIXED_MW)' IDLE_MAX_UNANNOTATED=$(IDLE_MAX_UNANNOTATED)

define idle_run
( rm -rf $$out && mkdir -p $$out || exit 1; \
  for input in $$layout/$(TOP).v $$config; do \
    [ -s $$input ] || { echo "idle_power: FAIL: input $$input is missing"; exit 1; }; \
  done; \
  for gate in $$(awk '$$1 ~ /^ICGx/ && $$1 != "$(IDLE_GATE_CELL)" { print $$1 }' $$layout/$(TOP).v | sort -u); do \
    sed "s/\b$(IDLE_GATE_CELL)\b/$$gate/" $(IDLE_GATE_MODEL) > $$out/gate_$$gate.sv; \
  done; \
  printf '%s\n' $(CHECK_CELLS)/cells.v $(RESET_MODELS) $$(ls $$out/gate_*.sv 2>/dev/null) $$layout/$(TOP).v $(IDLE_TB) \
    > $$out/sim.f; \
  echo "Simulating $$layout/$(TOP).v with $$config"; \
  start=$$(date +%s); \
  timeout $(IDLE_TIMEOUT) $(call four_state_sim,$$out/sim.f,cie_idle_tb,1) > $$out/sim.log 2>&1; \
  status=$$?; echo "simulation: $$(( $$(date +%s) - start )) s, exit $$status (log $$out/sim.log)"; \
  grep -E '^IDLE ' $$out/sim.log; \
  [ $$status = 0 ] || { echo "idle_power: FAIL: the simulation exited with $$status"; exit 1; }; \
  echo "Power of $$layout/$(TOP).def with $$spef"; \
  start=$$(date +%s); \
  $(idle_env) timeout $(IDLE_TIMEOUT) $(CHECK_OPENROAD) -no_splash -threads $(IDLE_THREADS) -exit scripts/idle_power.tcl \
    > $$out/power.log 2>&1; \
  status=$$?; echo "power: $$(( $$(date +%s) - start )) s, exit $$status (log $$out/power.log)"; \
  sed -n '/^Idle power at TT/,$$p' $$out/power.log; \
  grep -E '^idle_power: FAIL|^IDLE FAIL' $$out/power.log; \
  [ $$status = 0 ] && [ "$$(tail -1 $$out/power.log)" = "idle_power: PASS" ] || { \
    grep -q '^idle_power: FAIL' $$out/power.log || echo "idle_power: FAIL: openroad exited with $$status"; exit 1; } )
endef

idle_power idle_power_faults: SIM_PLUSARGS = +config=$$config +window_cycles=$(IDLE_CYCLES) +vcd=$$out/window.vcd $(IDLE_PLUSARGS)

idle_power: $(CHECK_CELLS)/cells.json
	$(need_flow_home)
	@[ -n '$(value four_state_sim)' ] || { echo "$@: the tools' make include defines no four_state_sim"; exit 1; }
	@out=build/idle_power/$(IDLE_NAME); layout=$(IDLE_LAYOUT); spef=$(IDLE_SPEF); config=$(IDLE_CONFIG); \
	dump=$$out/window.vcd; $(idle_run)

# FAULTS
# Each run must fail with its message: a missing SPEF, configuration frames
# addressed to the next copy (which this copy forwards without executing,
# so the window never opens), an empty dump, and a netlist whose nets ending
# in 0 are renamed, so that their pins in the layout get no activity.
IDLE_FAULT_DIR := build/idle_power/faults

# idle_fault NAME,SETTINGS,MESSAGE
define idle_fault
echo "Fault $(1): expecting '$(3)'"; \
out=$(IDLE_FAULT_DIR)/$(1); layout=$(IDLE_LAYOUT); spef=$(IDLE_SPEF); config=$(IDLE_CONFIG); dump=$$out/window.vcd; \
$(2); $(idle_run) > $(IDLE_FAULT_DIR)/$(1).log 2>&1; status=$$?; \
if [ $$status != 0 ] && grep -q -E '$(3)' $(IDLE_FAULT_DIR)/$(1).log; then \
  echo "  failed as expected: $$(grep -m1 -E '$(3)' $(IDLE_FAULT_DIR)/$(1).log)"; passed=$$((passed + 1)); \
else \
  echo "  FAIL: exit $$status without the message (log $(IDLE_FAULT_DIR)/$(1).log)"; failed=$$((failed + 1)); \
fi;
endef

idle_power_faults: $(CHECK_CELLS)/cells.json
	$(need_flow_home)
	@rm -rf $(IDLE_FAULT_DIR)
	@mkdir -p $(IDLE_FAULT_DIR)
	@: > $(IDLE_FAULT_DIR)/empty.vcd
	@mkdir -p $(IDLE_FAULT_DIR)/renamed_layout
	@sed -E 's/\b(_[0-9]+0_)/\1renamed/g' $(IDLE_LAYOUT)/$(TOP).v > $(IDLE_FAULT_DIR)/renamed_layout/$(TOP).v
	@ln -s $(abspath $(IDLE_LAYOUT)/$(TOP).def) $(IDLE_FAULT_DIR)/renamed_layout/$(TOP).def
	@passed=0; failed=0; \
	$(call idle_fault,missing_spef,spef=$(IDLE_FAULT_DIR)/missing.spef,^idle_power: FAIL: input .*missing.spef is missing) \
	$(call idle_fault,wrong_hop,config=tests/cases/idle_fault_hop.hex,^idle_power: FAIL: the simulation did not reach the measurement window) \
	$(call idle_fault,empty_dump,dump=$(IDLE_FAULT_DIR)/empty.vcd,^idle_power: FAIL: no activity) \
	$(call idle_fault,renamed_nets,layout=$(IDLE_FAULT_DIR)/renamed_layout,^idle_power: FAIL: .*% of the pins lack the simulated activity) \
	echo "idle_power_faults: $$passed passed, $$failed failed"; [ $$failed = 0 ]
