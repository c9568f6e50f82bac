# Read latency sweep of the throughput target (scripts/throughput.tcl): the
# workload's B picture from random starts at each latency, after power-up and
# after core resets, at 11, 12, 14 and 16 lanes. Outside CI and sign-off: it
# takes about 20 minutes at seven jobs.
THROUGHPUT = build/throughput
THROUGHPUT_JOBS = 7
THROUGHPUT_PLAN = {11 150 200 1 16} {12 130 180 1 16} {14 100 150 1 16} {16 90 135 1 16} \
  {11 178 191 1 64} {12 160 173 1 64} {14 126 139 1 64} {16 111 124 1 64} \
  {11 0 145 5 4} {12 0 125 5 4} {14 0 95 5 4} {16 0 85 5 4}
# the latencies that the specification states, checked against the sweep
THROUGHPUT_CLAIMS = 11 191 12 173 14 139 16 124

.PHONY: throughput throughput-bad

throughput:
	tclsh scripts/throughput.tcl -jobs $(THROUGHPUT_JOBS) -build $(THROUGHPUT) \
	  -plan "$(THROUGHPUT_PLAN)" -claims "$(THROUGHPUT_CLAIMS)"

# A claim one cycle above the latency at which every 11-lane picture misses:
# the check must fail on it, with every run complete.
throughput-bad:
	@mkdir -p $(THROUGHPUT)_bad
	@tclsh scripts/throughput.tcl -jobs 4 -build $(THROUGHPUT)_bad -plan "{11 197 197 1 2}" \
	  -claims "11 197" > $(THROUGHPUT)_bad/run.log 2>&1; code=$$?; \
	grep -E '^lanes 11|^THROUGHPUT' $(THROUGHPUT)_bad/run.log; \
	if [ $$code -eq 0 ]; then echo "throughput-bad: FAIL, the overstated claim passed"; exit 1; fi; \
	if ! grep -q '^lanes 11: FAIL, the stated 197 cycles is above' $(THROUGHPUT)_bad/run.log; then \
	  echo "throughput-bad: FAIL, the check stopped for another reason, see $(THROUGHPUT)_bad/run.log"; exit 1; fi; \
	echo "throughput-bad: failed as expected on the overstated claim"
