# Release 1.2: the figures script on the final layout, with the clock tree's own targets

CT_FINAL ?= $(FLOW_WORK)/results/asap7/columnar_iso/clock_tree_eco/6_final.odb
CT_FIGURES = build/clock_tree/figures
CT_FIGURES_RUN = FLOW_HOME=$(FLOW_HOME) FIGURES_ODB=$(CT_FINAL) FIGURES_SPEF=$(CT_FINAL:.odb=.spef) \
	FIGURES_SDC=$(ROOT)/constraints/func.sdc FIGURES_CLOCK_TREE=1

.PHONY: ct-figures ct-figures-bad

# One session per corner. Both corners run before the target fails, so that a miss at SS
# still leaves the figures at FF.
ct-figures:
	@mkdir -p $(CT_FIGURES)
	status=0; for corner in slow fast; do \
		$(CT_FIGURES_RUN) FIGURES_CORNER=$$corner FIGURES_OUT=$(CT_FIGURES)/$$corner.txt \
			openroad -no_init -threads 4 -exit flow/figures.tcl || status=1; \
	done; exit $$status

# The per-tap check must fail at SS when FIGURES_BAD=2 puts delay cells (BUFx2, the last
# one resized) ahead of one gate copy's clock pin in memory, until that branch is 15 ps late
# on its tap. It must name that copy, and every other judged line must read as on the
# undamaged database. When the release meets its targets, tap_branches is the one FAIL.
ct-figures-bad:
	@mkdir -p $(CT_FIGURES)
	$(CT_FIGURES_RUN) FIGURES_CORNER=slow FIGURES_OUT=$(CT_FIGURES)/bad_reference.txt \
		openroad -no_init -threads 4 -exit flow/figures.tcl > $(CT_FIGURES)/bad_reference.log 2>&1 || true
	grep -q '^SUMMARY	slow	' $(CT_FIGURES)/bad_reference.txt
	$(CT_FIGURES_RUN) FIGURES_BAD=2 FIGURES_CORNER=slow FIGURES_OUT=$(CT_FIGURES)/bad.txt \
		openroad -no_init -threads 4 -exit flow/figures.tcl > $(CT_FIGURES)/bad.log 2>&1; test $$? -eq 1
	grep -q '^SUMMARY	slow	' $(CT_FIGURES)/bad.txt
	copy=$$(sed -n 's/^FIGURES_BAD=2: \(.*\) under clock_tap_[0-9]* has .*$$/\1/p' $(CT_FIGURES)/bad.log); \
		test -n "$$copy" && grep -qF "FAIL	tap_branches	worst branch $$copy under " $(CT_FIGURES)/bad.txt
	diff <(grep -E '^(PASS|FAIL)	' $(CT_FIGURES)/bad_reference.txt | cut -f1,2 | grep -v '	tap_branches$$') \
		<(grep -E '^(PASS|FAIL)	' $(CT_FIGURES)/bad.txt | cut -f1,2 | grep -v '	tap_branches$$')
