# Kit variables for the hand-off

# Read the layout settings and the platform in a make of their own, so that the platform's exports
# stay out of the project's Makefile and of the flow that it starts.
DESIGN_CONFIG ?= flow/config.mk
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
include $(DESIGN_CONFIG)
include $(PLATFORM_DIR)/config.mk

print-%:
	@echo '$($*)'
