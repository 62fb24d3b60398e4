# Checks run on every landing; the steps are listed in scripts/ci_steps.txt
.PHONY: ci
ci:
	scripts/ci_steps.sh scripts/ci_steps.txt
