BUILD := ../build/model
# The verifiers compile side by side, and the runs take CPUS one at a time.
MAKEFLAGS += -j3
CPUS ?= 0-3
THREADS := 4
TIME_LIMIT := 300
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off --colour off --pack-state off
CFLAGS := -O2 -mcx16
LDLIBS := -lpthread

MODELS := link retry

# EDITED MODELS THAT MUST PASS
# The configuration run executes input 1's flits as clears of MISMATCH and
# UE_COUNT and gives input 0's last flit a UE. The model stops at the fatal
# fault, so persistent faults are left out, and two upsets keep it short.
DERIVED := retry_configuration
CONFIGURATION_EDIT := s/CONFIGURATION: false;/CONFIGURATION: true;/; s/PERSISTENT_FAULTS: true;/PERSISTENT_FAULTS: false;/; \
                      s/MAX_UPSETS: 3;/MAX_UPSETS: 2;/

retry_configuration.base := retry
retry_configuration.edit := $(CONFIGURATION_EDIT)

# RULES AS FIRST WRITTEN
# Each variant puts back one rule that a model disproved, or takes a margin
# away, and must fail with the message given, so every run also shows that
# the check still fires.
VARIANTS := link_mismatch_cancels_initial_credit link_credit_at_release retry_read_pointer_at_rd \
            retry_clean_cycles_6 retry_write_at_every_read

link_mismatch_cancels_initial_credit.base := link
link_mismatch_cancels_initial_credit.edit := s/INITIAL_CREDIT_KEPT: true;/INITIAL_CREDIT_KEPT: false;/
link_mismatch_cancels_initial_credit.expect := invariant "credit conservation" failed

link_credit_at_release.base := link
link_credit_at_release.edit := s/CREDIT_START: 2;/CREDIT_START: 0;/
link_credit_at_release.expect := credit sent to a router in reset

retry_read_pointer_at_rd.base := retry
retry_read_pointer_at_rd.edit := s/READ_POINTER_AT_SA: true;/READ_POINTER_AT_SA: false;/
retry_read_pointer_at_rd.expect := read of a slot that holds no flit

# A replay reaches CMP after 6 clean compares, so a count that clears after 6
# lets a stuck data bit replay for ever. Upsets play no part in that trace and
# are taken out to keep the run short.
retry_clean_cycles_6.base := retry
retry_clean_cycles_6.edit := s/CLEAN_CYCLES: 8;/CLEAN_CYCLES: 6;/; s/MAX_UPSETS: 3;/MAX_UPSETS: 0;/
retry_clean_cycles_6.expect := liveness property "a persistent fault ends in the fatal fault" violated

# A write executed at every read of its slot lets a replayed clear erase the
# mismatch or the UE that came after its first execution.
retry_write_at_every_read.base := retry
retry_write_at_every_read.edit := $(CONFIGURATION_EDIT); s/WRITE_AT_FIRST_READ: true;/WRITE_AT_FIRST_READ: false;/
retry_write_at_every_read.expect := invariant "each counter keeps what came after its clear" failed

.PHONY: all clean $(addprefix pass-,$(MODELS) $(DERIVED)) $(addprefix fail-,$(VARIANTS))

all: $(addprefix pass-,$(MODELS) $(DERIVED)) $(addprefix fail-,$(VARIANTS))

$(BUILD):
	mkdir -p $@

# VERIFIERS
$(addprefix $(BUILD)/,$(MODELS:=.c)): $(BUILD)/%.c: %.m | $(BUILD)
	@command -v rumur >/dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	rumur $(RUMUR_FLAGS) --output $@ $<

.SECONDEXPANSION:
$(addprefix $(BUILD)/,$(DERIVED:=.m) $(VARIANTS:=.m)): $(BUILD)/%.m: $$($$*.base).m | $(BUILD)
	sed -e '$($*.edit)' $< > $@
	@! cmp -s $< $@ || { echo "variant $*: edit changed nothing"; exit 1; }

$(addprefix $(BUILD)/,$(DERIVED:=.c) $(VARIANTS:=.c)): $(BUILD)/%.c: $(BUILD)/%.m
	@command -v rumur >/dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	rumur $(RUMUR_FLAGS) --output $@ $<

$(addprefix $(BUILD)/,$(MODELS) $(DERIVED) $(VARIANTS)): $(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# RUNS
# Each run holds a lock on the CPUs, so no two runs share them.
$(addprefix pass-,$(MODELS) $(DERIVED)): pass-%: $(BUILD)/%
	@exec 9> $(BUILD)/cpus.lock; flock 9; \
	start=$$(date +%s); \
	timeout $(TIME_LIMIT) taskset -c $(CPUS) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  tail -n 60 $(BUILD)/$*.log; \
	  echo "model $*: FAIL (exit $$status after $$seconds s, log in $(BUILD)/$*.log)"; exit 1; \
	fi; \
	echo "model $*: pass, $$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$*.log), $$seconds s"

$(addprefix fail-,$(VARIANTS)): fail-%: $(BUILD)/%
	@exec 9> $(BUILD)/cpus.lock; flock 9; \
	timeout $(TIME_LIMIT) taskset -c $(CPUS) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || ! grep -qF '$($*.expect)' $(BUILD)/$*.log; then \
	  tail -n 20 $(BUILD)/$*.log; \
	  echo 'variant $*: FAIL (exit '"$$status"', expected $($*.expect))'; exit 1; \
	fi; \
	echo 'variant $*: fails as expected with $($*.expect)'

clean:
	rm -rf $(BUILD)
