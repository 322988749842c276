# THE GRADE'S METAL-ONLY ECO
# Level lgc_148_eco1 changes the released RTL and model by the patches in eco/lgc_148_eco1/,
# applied to copies in its build folder, so revisions A, B and the grade keep their sources.
ECO1           := lgc_148_eco1
ECO1_DIR       := build/$(ECO1)
ECO1_PATCHES   := eco/$(ECO1)
ECO1_RTL_STAMP := $(ECO1_DIR)/rtl/patched
ECO1_SYNTH     := $(ECO1_DIR)/synth/lgc.v

.PHONY: eco1-sources eco1-function

eco1-sources: $(ECO1_RTL_STAMP)

$(ECO1_RTL_STAMP): rtl/lgc.f $(RTL_FILES) $(ECO1_PATCHES)/rtl.patch
	rm -rf $(ECO1_DIR)/rtl
	mkdir -p $(ECO1_DIR)
	cp -r rtl $(ECO1_DIR)/rtl
	patch -p1 --no-backup-if-mismatch -d $(ECO1_DIR) < $(ECO1_PATCHES)/rtl.patch
	touch $@

ECO1_MODEL := $(ECO1_DIR)/model/lgc_model_pkg.sv

$(ECO1_MODEL): model/lgc_model_pkg.sv $(ECO1_PATCHES)/model.patch
	rm -rf $(ECO1_DIR)/model
	mkdir -p $(ECO1_DIR)
	cp -r model $(ECO1_DIR)/model
	patch -p1 --no-backup-if-mismatch -d $(ECO1_DIR) < $(ECO1_PATCHES)/model.patch

eco1-sources: $(ECO1_MODEL)

# The bench, coverage and mutants of the level, through the sign-off command.
eco1-function: eco1-sources
	signoff run signoff/$(ECO1).toml --only lock,design,bench,mutants,coverage

# The level's constraints on its synthesized netlist, since CI does not route the grade.
.PHONY: eco1-early
eco1-early: $(ECO1_SYNTH)
	signoff run signoff/$(ECO1).toml --early $(ECO1_SYNTH)
