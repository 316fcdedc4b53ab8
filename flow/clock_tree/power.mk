# Release 1.2: clock-network power and clock resources against release 1.1, and a picture
# of the clock tree

CT_POWER = build/clock_tree/power
CT_POWER_REFERENCE_NAME = release 1.1
CT_POWER_REFERENCE_ODB = $(FLOW_WORK)/results/asap7/columnar_iso/neutral_thresholds_eco/6_final.odb
CT_POWER_REFERENCE_REPORT = build/eco/neutral_thresholds/signoff/full/report.json
CT_POWER_NAME = release 1.2
CT_POWER_ODB = $(FLOW_WORK)/results/asap7/columnar_iso/clock_tree_eco/6_final.odb
CT_POWER_REPORT = build/clock_tree/signoff/full/report.json

CT_POWER_COMPARE = python3 flow/clock_power.py \
	--reference "$(CT_POWER_REFERENCE_NAME)" $(CT_POWER_REFERENCE_REPORT) $(CT_POWER_REFERENCE_ODB) $(CT_POWER)/reference.tsv \
	--new "$(CT_POWER_NAME)"

.PHONY: ct-power-figures ct-power ct-power-bad ct-tree-image

# Clock tree cells and routed clock wire of both final layouts
ct-power-figures:
	@mkdir -p $(CT_POWER)
	@rm -f $(CT_POWER)/reference.tsv $(CT_POWER)/new.tsv
	CLOCK_POWER_ODB=$(CT_POWER_REFERENCE_ODB) CLOCK_POWER_OUT=$(CT_POWER)/reference.tsv \
		openroad -no_init -threads 1 -exit flow/clock_power.tcl
	CLOCK_POWER_ODB=$(CT_POWER_ODB) CLOCK_POWER_OUT=$(CT_POWER)/new.tsv \
		openroad -no_init -threads 1 -exit flow/clock_power.tcl

# Power by group from each release's sign-off run beside those figures. The clock-network
# power of the new release must not be higher than the reference's.
ct-power: ct-power-figures
	set -o pipefail; $(CT_POWER_COMPARE) $(CT_POWER_REPORT) $(CT_POWER_ODB) $(CT_POWER)/new.tsv \
		| tee $(CT_POWER)/comparison.txt

# The comparison must fail on a copy of the new release's report with its clock-network
# power raised to 99 mW, and on one without that figure.
ct-power-bad: ct-power-figures
	@mkdir -p $(CT_POWER)/bad
	sed 's/^  "clock_power_mw": .*/  "clock_power_mw": 99.0,/' $(CT_POWER_REPORT) > $(CT_POWER)/bad/raised.json
	! cmp -s $(CT_POWER_REPORT) $(CT_POWER)/bad/raised.json
	$(CT_POWER_COMPARE) $(CT_POWER)/bad/raised.json $(CT_POWER_ODB) $(CT_POWER)/new.tsv \
		> $(CT_POWER)/bad/raised.txt; test $$? -eq 1
	grep -q '^FAIL  clock_power  clock network 99.000 mW in .* against .*, higher$$' $(CT_POWER)/bad/raised.txt
	sed '/^  "clock_power_mw": /d' $(CT_POWER_REPORT) > $(CT_POWER)/bad/missing.json
	! cmp -s $(CT_POWER_REPORT) $(CT_POWER)/bad/missing.json
	$(CT_POWER_COMPARE) $(CT_POWER)/bad/missing.json $(CT_POWER_ODB) $(CT_POWER)/new.tsv \
		> $(CT_POWER)/bad/missing.txt; test $$? -eq 1
	grep -q '^FAIL  clock_power  .* has no figure clock_power_mw$$' $(CT_POWER)/bad/missing.txt

# The clk tree by level over the dimmed placement, with the SRAMs and the axi_clk tree
IMAGE_ODB = $(CT_POWER_ODB)
CT_TREE_IMAGE = build/clock_tree/image/clock_tree.png

ct-tree-image:
	@mkdir -p $(dir $(CT_TREE_IMAGE))
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(IMAGE_ODB) IMAGE_PNG=$(abspath $(CT_TREE_IMAGE)) \
		openroad -no_init -threads 1 -exit flow/clock_tree/tree_image.tcl
