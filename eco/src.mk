# Patched copy of the sources for metal-only change 1, included by the
# top-level Makefile

ECO1 ?= $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCH := eco/eco1.patch
ECO1_INPUTS := $(sort $(shell find rtl model tb tests -type f ! -path '*/__pycache__/*' ! -name '*.pyc'))

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/patch.sha

$(ECO1)/src.sha: $(ECO1_INPUTS) $(ECO1_PATCH) eco/src.mk FORCE
	$(stamp)

# The copy is made beside the old one and replaces it only once the patch has
# applied and the vectors are made again by the patched model. Fuzz is off, so
# that a hunk never lands on lines that merely look like its context.
# patch.sha holds the checksums of the patched RTL alone, because synthesis of
# the copy stamps it and must not run again for a change in the bench or model.
$(ECO1_SRC)/patch.sha: $(ECO1)/src.sha
	rm -rf $(ECO1)/src.new
	mkdir -p $(ECO1)/src.new
	cp --parents $(ECO1_INPUTS) $(ECO1)/src.new/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO1)/src.new < $(ECO1_PATCH) \
		|| { echo "eco1-src: $(ECO1_PATCH) does not apply to rtl/, model/, tb/ and tests/" >&2; exit 1; }
	cd $(ECO1)/src.new && python3 -m model.make_cases
	cd $(ECO1)/src.new && find rtl -type f | LC_ALL=C sort | xargs sha256sum > patch.sha
	rm -rf $(ECO1_SRC)
	mv $(ECO1)/src.new $(ECO1_SRC)
