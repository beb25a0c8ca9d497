# ==============================================================================
# config_metal.mk    Layout settings for release 1.4, metal-only on 1.3
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config_spare.mk
