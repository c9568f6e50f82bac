# BIST_STATUS read over the TAP while the BIST status changes, on rodna_tap and
# rodna_mbist alone with every crossing wire delayed on its own
TAP_STATUS = build/tap_status
TAP_STATUS_SEEDS = 1 2 3 4 5 6 7 8
TAP_STATUS_SOURCES = rtl/rodna_pkg.sv rtl/rodna_sync.sv rtl/rodna_sync_clr.sv rtl/rodna_keep_buf.sv rtl/rodna_mbist.sv \
  rtl/rodna_tap.sv tb/tap_status_tb.sv
TAP_STATUS_BINARY = $(TAP_STATUS)/obj/Vtap_status_tb

.PHONY: tap-status tap-status-bad

$(TAP_STATUS_BINARY): $(TAP_STATUS_SOURCES) mk/tap_status.mk
	@mkdir -p $(TAP_STATUS)
	@echo "tap-status: verilator build into $(TAP_STATUS)/obj"
	@verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" --top-module tap_status_tb \
	  -Mdir $(TAP_STATUS)/obj $(TAP_STATUS_SOURCES) > $(TAP_STATUS)/verilator.log 2>&1 \
	  || { tail -n 30 $(TAP_STATUS)/verilator.log; echo "tap-status: build failed"; exit 1; }
	@touch $@

# every seed in its own log, four at a time; (1) plusargs, (2) log suffix
define tap_status_seeds
	@rm -f $(TAP_STATUS)/seed_*$(2).log $(TAP_STATUS)/seed_*$(2).status
	@printf '%s\n' $(TAP_STATUS_SEEDS) | xargs -P 4 -I{} sh -c \
	  'timeout 600 $(TAP_STATUS_BINARY) +seed={} $(1) > $(TAP_STATUS)/seed_{}$(2).log 2>&1; \
	   echo $$? > $(TAP_STATUS)/seed_{}$(2).status'
endef

tap-status: $(TAP_STATUS_BINARY)
	$(call tap_status_seeds,,)
	$(call tap_status_seeds,+trst_stress,_trst)
	@result=0; \
	for run in $(TAP_STATUS_SEEDS) $(addsuffix _trst,$(TAP_STATUS_SEEDS)); do \
	  log=$(TAP_STATUS)/seed_$$run.log; \
	  line=$$(grep -E '^tap status: [0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1); \
	  code=$$(cat $(TAP_STATUS)/seed_$$run.status); \
	  echo "seed $$run: $${line:-no closing line}, exit status $$code"; \
	  if [ "$$code" != 0 ] || ! printf '%s\n' "$$line" | grep -q ', 0 failed$$'; then \
	    grep -E '^FAIL' $$log | head -n 5; \
	    result=1; \
	  fi; \
	done; \
	if [ $$result -ne 0 ]; then echo "tap-status: FAIL, see $(TAP_STATUS)/seed_*.log"; exit 1; fi; \
	echo "tap-status: PASS"

# The TAP fed from the live status instead of tap_snap. Every seed must run to
# its closing line and at least one must report failures. A seed whose done and
# running wires happen to have nearly the same delay can miss the mixed words.
tap-status-bad: $(TAP_STATUS_BINARY)
	$(call tap_status_seeds,+bad,_bad)
	@complete=1; failing=0; \
	for seed in $(TAP_STATUS_SEEDS); do \
	  log=$(TAP_STATUS)/seed_$${seed}_bad.log; \
	  line=$$(grep -E '^tap status: [0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1); \
	  code=$$(cat $(TAP_STATUS)/seed_$${seed}_bad.status); \
	  echo "seed $$seed, bad input: $${line:-no closing line}, exit status $$code"; \
	  if [ -z "$$line" ]; then \
	    complete=0; \
	  elif [ "$$code" != 0 ] && ! printf '%s\n' "$$line" | grep -q ', 0 failed$$'; then \
	    failing=$$((failing + 1)); \
	  fi; \
	done; \
	if [ $$complete -eq 0 ]; then echo "tap-status-bad: FAIL, a run stopped before its closing line"; exit 1; fi; \
	if [ $$failing -eq 0 ]; then echo "tap-status-bad: FAIL, no run with bad input reported failures"; exit 1; fi; \
	echo "tap-status-bad: failed as expected on $$failing of $(words $(TAP_STATUS_SEEDS)) seeds"
