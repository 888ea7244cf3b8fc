# Stamp case
# The good stamp hashes a committed file and a file that its prerequisite builds. The bad stamp
# hashes a file that only the good stamp's chain builds, so make would not build it first.

CASE := build/checks/stamp_case
STAMP ?= python3 flow/stamp.py

.PHONY: FORCE
FORCE:

$(CASE)/input.txt:
	mkdir -p $(@D)
	echo input >$@

$(CASE)/stamps/good.stamp: $(CASE)/input.txt FORCE
	@$(STAMP) $@ tests/cases/stamps/stamp_case.mk $(CASE)/input.txt

$(CASE)/stamps/bad.stamp: FORCE
	@$(STAMP) $@ tests/cases/stamps/stamp_case.mk $(CASE)/input.txt
