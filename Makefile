.DELETE_ON_ERROR:

.PHONY: all
all: lpm_port-place

include flow/flow.mk
include flow/brezno_lpm/flow.mk
include checks/checks.mk
include checks/kit.mk
include checks/results.mk
include model/model.mk
include ci.mk
include signoff.mk
include handoff.mk
