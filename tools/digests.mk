# Digests of the L grades' release layouts with the tools that made them.
# Included by the top-level Makefile. Until a change of their inputs
# rebuilds them, make stops each L grade unless its final DEF and netlist
# equal its release's and its feed points (the sources lines between the
# markers of signoff/GRADE.feed.toml) equal release 2.1's. The compact
# derivative's synthesized netlist must equal the 1.0625 GHz grade's, which
# its layout shares; its layout has no release digests yet.

# Both L grades' layouts as run 106 made them at THREADS=4 with these tool
# versions, the first layouts timed with the SRAMs' derated timing checks
RELEASE_TOOLS := gatesyn 0.19.0 source=058d8684d804 build=rules 0.25.0 laypnr source=a6fef608b6be eqcheck 0.14.0 source=38f893b5e77d checker=44eafcd0906e
RELEASE_THREADS := 4
RELEASE_RUN_chiusi_ldpc := run 106
RELEASE_DEF_SHA256_chiusi_ldpc := b546720d0c2517b7ede59dec33d355653f4a2df1f1540b6f2c56fdf09637fd9b
RELEASE_NETLIST_SHA256_chiusi_ldpc := e9656977f9f613aa1dd54edea6214ee262ce5aa0a9d92d111094894d1cdf4772
RELEASE_RUN_chiusi_ldpc_1125 := run 106
RELEASE_DEF_SHA256_chiusi_ldpc_1125 := d0eb9928182733acd4c7865338c878fd38081f5c95645f3a50d7df70b2974e1e
RELEASE_NETLIST_SHA256_chiusi_ldpc_1125 := cc331c3cd9a1e3c706871349b72521ad950f8c79415c752e3a52b09d1490b9f7
# The 1.0625 GHz grade's synthesized netlist, as run 106 made it
RELEASE_SYNTH_SHA256_chiusi_ldpc := 50012b5eded295eecb67b304e6b0823b07614643a5de4b69da17de1b70f35aae
# Both L grades' feed points, as release 2.1 signed them off
RELEASE_FEED_SHA256 := 17dab12cc1b04248adcc2057e7c4acdfe42be1a74d8e1c5646dec7ae962d25e7

RELEASE_RUN ?= $(RELEASE_RUN_$(GRADE))
RELEASE_DEF_SHA256 ?= $(RELEASE_DEF_SHA256_$(GRADE))
RELEASE_NETLIST_SHA256 ?= $(RELEASE_NETLIST_SHA256_$(GRADE))
FEED_BLOCK = sed -n '/^\# bump sources: begin$$/,/^\# bump sources: end$$/p' $(FEED_POINTS)

# The check runs on every call, and each design's GDS, views and sign-off
# wait for it (DIGEST_STAMP in the Makefile); its stamp changes only with the
# digests.
.PHONY: digest-check
digest-check: $(DIGEST_STAMP)

ifeq ($(GRADE),chiusi_ldpc_compact)
$(BUILD)/digests.sha: $(SYNTH)/chiusi_ldpc.v FORCE
	@mkdir -p $(@D)
	@digest=$$(sha256sum $< | cut -d ' ' -f 1); \
	if [ "$$digest" = "$(RELEASE_SYNTH_SHA256_chiusi_ldpc)" ]; then \
		echo "$< sha256 $$digest: equal to the 1.0625 GHz grade's synthesized netlist"; \
	else \
		echo "$< sha256 $$digest: differs from the 1.0625 GHz grade's synthesized netlist $(RELEASE_SYNTH_SHA256_chiusi_ldpc)"; \
		echo "digest-check: $(GRADE) does not share the 1.0625 GHz grade's netlist; it stops here"; exit 1; \
	fi
	@new=$$(mktemp $@.new.XXXXXX) && echo "$(RELEASE_SYNTH_SHA256_chiusi_ldpc)" > $$new && \
		if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
else
$(BUILD)/digests.sha: $(FLOW)/final.def $(FLOW)/final.v $(FEED_POINTS) FORCE
	@mkdir -p $(@D)
	@echo "tools now:    $(TOOL_VERSIONS), THREADS=$(THREADS)"
	@echo "tools $(RELEASE_RUN): $(RELEASE_TOOLS), THREADS=$(RELEASE_THREADS)"
	@status=0; \
	for pair in "$(FLOW)/final.def $(RELEASE_DEF_SHA256)" "$(FLOW)/final.v $(RELEASE_NETLIST_SHA256)"; do \
		set -- $$pair; \
		digest=$$(sha256sum $$1 | cut -d ' ' -f 1); \
		if [ "$$digest" = "$$2" ]; then \
			echo "$$1 sha256 $$digest: equal to $(RELEASE_RUN)'s"; \
		else \
			echo "$$1 sha256 $$digest: differs from $(RELEASE_RUN)'s $$2"; status=1; \
		fi; \
	done; \
	digest=$$($(FEED_BLOCK) | sha256sum | cut -d ' ' -f 1); \
	if [ "$$digest" = "$(RELEASE_FEED_SHA256)" ]; then \
		echo "$(FEED_POINTS) feed points sha256 $$digest: equal to release 2.1's"; \
	else \
		echo "$(FEED_POINTS) feed points sha256 $$digest: differ from release 2.1's $(RELEASE_FEED_SHA256)"; status=1; \
	fi; \
	if [ $$status -ne 0 ]; then echo "digest-check: $(GRADE) is not its release's layout; it stops here"; exit 1; fi
	@new=$$(mktemp $@.new.XXXXXX) && echo "$(RELEASE_DEF_SHA256) $(RELEASE_NETLIST_SHA256) $(RELEASE_FEED_SHA256)" > $$new && \
		if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endif
