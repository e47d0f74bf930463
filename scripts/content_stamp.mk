# Content stamps of the stages' inputs

STAMP_DIR = build/stamps

# $(call stamp,NAME,INPUTS) gives build/stamps/NAME.stamp, written when make
# reads the rule and only when the inputs' content changed. A new checkout
# or a touch of the sources leaves its date alone, so the stage is not rerun.
stamp = $(or $(shell scripts/content_stamp $(STAMP_DIR)/$(1).stamp $(2)),$(error stamp $(1) could not be made))
