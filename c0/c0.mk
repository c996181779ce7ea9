# C0 stepping: B0's function with clock gating and a planned clock tree

C0 ?= build/c0

include c0/rtl.mk
include c0/bench.mk
include c0/flow.mk
include c0/power.mk
include c0/dropin.mk
include c0/route_cost.mk
include c0/route.mk
include c0/signoff.mk
include c0/checks.mk
include c0/integration.mk
