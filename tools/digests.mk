# Digests of the 1.0625 GHz grade's release layout with the tools that made
# them. Included by the top-level Makefile. Until an RTL change rebuilds both
# grades, that grade is release 2.0's layout, and make stops it unless its
# final DEF and netlist are equal to run 58's.

# Release 2.0's layout as run 58 made it (commit c8a7407, THREADS=4), which
# runs 59 to 61 signed off, with these tool versions
RELEASE_TOOLS := gatesyn 0.19.0 source=058d8684d804 build=rules 0.25.0 laypnr source=a6fef608b6be eqcheck 0.14.0 source=38f893b5e77d checker=44eafcd0906e
RELEASE_THREADS := 4
RELEASE_DEF_SHA256 ?= 487294994e4ebde194abd305279071118243d70896c3cbc94299f364bff29fa2
RELEASE_NETLIST_SHA256 ?= 43f658b4214b962d0b56d67f9ed3f9d492cdfd3cdd674e0be7ecff50f635f4c5

# The check runs on every call for the grade chiusi_ldpc, whose GDS, views
# and sign-off wait for it (DIGEST_STAMP in the Makefile), and its stamp
# changes only with the digests. The other grade has no check.
.PHONY: digest-check
ifeq ($(GRADE),chiusi_ldpc)
digest-check: $(DIGEST_STAMP)
else
digest-check:
	@echo "digest-check: grade $(GRADE) has no release digests to keep"
endif

$(BUILD)/digests.sha: $(FLOW)/final.def $(FLOW)/final.v FORCE
	@mkdir -p $(@D)
	@echo "tools now:    $(TOOL_VERSIONS), THREADS=$(THREADS)"
	@echo "tools run 58: $(RELEASE_TOOLS), THREADS=$(RELEASE_THREADS)"
	@status=0; \
	for pair in "$(FLOW)/final.def $(RELEASE_DEF_SHA256)" "$(FLOW)/final.v $(RELEASE_NETLIST_SHA256)"; do \
		set -- $$pair; \
		digest=$$(sha256sum $$1 | cut -d ' ' -f 1); \
		if [ "$$digest" = "$$2" ]; then \
			echo "$$1 sha256 $$digest: equal to run 58's"; \
		else \
			echo "$$1 sha256 $$digest: differs from run 58's $$2"; status=1; \
		fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "digest-check: the 1.0625 GHz grade is not release 2.0's layout; it stops here"; exit 1; fi
	@echo "$(RELEASE_DEF_SHA256) $(RELEASE_NETLIST_SHA256)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
