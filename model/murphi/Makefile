REPO := $(abspath ../..)
BUILD := $(REPO)/build/model/murphi
MODELS := messages bank_pipeline
THREADS := 2
TIMEOUT := 300

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --colour off

# one thread, so that the first violation found is the same in every run
MUTANT_FLAGS := --threads 1 --deadlock-detection stuck --colour off
CFLAGS := -O2 -mcx16

.PHONY: all check mutants $(MODELS)

all: check mutants

check: $(MODELS)

$(MODELS):
	@mkdir -p $(BUILD)
	rumur $(RUMUR_FLAGS) --output $(BUILD)/$@.c $@.m
	cc $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@timeout $(TIMEOUT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	tail -n 4 $(BUILD)/$@.log; \
	if [ $$status -ne 0 ] || ! grep -q '^	No error found\.' $(BUILD)/$@.log; then \
	  echo "FAIL $@ (exit $$status, log $(BUILD)/$@.log)"; exit 1; fi; \
	echo "PASS $@"

# every mutant must be reported with its own message
mutants: mutants.tsv
	@mkdir -p $(BUILD)/mutants
	@set -u; failed=0; \
	while IFS='	' read -r name model script expected; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  dir="$(BUILD)/mutants/$$name"; mkdir -p "$$dir"; \
	  sed -e "$$script" "$$model.m" > "$$dir/$$model.m"; \
	  if cmp -s "$$model.m" "$$dir/$$model.m"; then \
	    echo "FAIL mutant $$name: the edit matched nothing"; failed=1; continue; fi; \
	  if ! rumur $(MUTANT_FLAGS) --output "$$dir/$$model.c" "$$dir/$$model.m" > "$$dir/rumur.log" 2>&1 \
	     || ! cc $(CFLAGS) -o "$$dir/$$model" "$$dir/$$model.c" -lpthread >> "$$dir/rumur.log" 2>&1; then \
	    echo "FAIL mutant $$name: does not build, see $$dir/rumur.log"; failed=1; continue; fi; \
	  timeout $(TIMEOUT) "$$dir/$$model" > "$$dir/run.log" 2>&1; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -qF "$$expected" "$$dir/run.log"; then \
	    echo "FAIL mutant $$name: expected '$$expected', exit $$status, see $$dir/run.log"; failed=1; \
	  else \
	    echo "KILLED mutant $$name: $$expected"; fi; \
	done < mutants.tsv; \
	exit $$failed
