LEVELS += spe_top

spe_top_DIR := top
spe_top_RTL ?= rtl/common/spe_pkg.sv $(filter-out rtl/common/spe_pkg.sv,$(wildcard rtl/common/*.sv)) \
  rtl/scatter/spe_scatter.sv $(wildcard rtl/top/*.sv)
spe_top_BUILD ?= build/spe_top
spe_top_BLACKBOXES := spe_scatter
spe_top_VIEW_STAGE ?= final

# the partition enters by its abstract and its timing views
spe_top_BLOCK_LEFS ?= $(spe_scatter_BUILD)/views/spe_scatter.lef
spe_top_BLOCK_LIBS ?= $(spe_scatter_BUILD)/views/spe_scatter_slow.lib
