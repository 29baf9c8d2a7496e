# ----------------------------------------------------------------------------
# ci.mk : landing checks and the release run
# ----------------------------------------------------------------------------
.PHONY: ci

# The test command of every landing
ci:
	bash scripts/ci.sh
