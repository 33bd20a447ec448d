.DEFAULT_GOAL := place

include $(sort $(wildcard mk/*.mk))

.PHONY: clean
clean::
