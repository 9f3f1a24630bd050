.PHONY: check-views-selftest

# The timing views' scan input check on a two-flop chain, written once with and once without the flow's setup
# exceptions.
check-views-selftest:
	@mkdir -p build/checks/views
	PROJECT_DIR=$(CURDIR) WORK_DIR=build/checks/views FLOW_HOME=$(FLOW_HOME) \
		sta -no_init -no_splash -exit checks/views/selftest.tcl 2>&1 | tee build/checks/views/selftest.log
	grep -q '^view check self-test: passes' build/checks/views/selftest.log
