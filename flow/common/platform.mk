# ASAP7 kit files

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR := $(PLATFORM_DIR)/lef

# Cell flavours in use, LVT first
KIT_VTS := L SL

kit_libs = $(foreach vt,$(KIT_VTS),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

# SRAMs have a typical view only, which serves every corner
KIT_MACRO_LIBS := $(KIT_LIB_DIR)/fakeram_256x64.lib $(KIT_LIB_DIR)/fakeram7_256x32.lib

KIT_LIBS_SS := $(call kit_libs,SS) $(KIT_MACRO_LIBS)
KIT_LIBS_TT := $(call kit_libs,TT) $(KIT_MACRO_LIBS)
KIT_LIBS_FF := $(call kit_libs,FF) $(KIT_MACRO_LIBS)

KIT_TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(foreach vt,$(KIT_VTS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_MACRO_LEFS := $(KIT_LEF_DIR)/fakeram_256x64.lef $(KIT_LEF_DIR)/fakeram7_256x32.lef
KIT_RC := $(PLATFORM_DIR)/setRC.tcl

# Cell layouts and the layer map for streaming
KIT_CELL_GDS := $(foreach vt,$(KIT_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Threads for every tool call
FLOW_THREADS ?= 8

export PLATFORM_DIR FLOW_THREADS
export KIT_TECH_LEF KIT_CELL_LEFS KIT_MACRO_LEFS KIT_RC
export KIT_LIBS_SS KIT_LIBS_TT KIT_LIBS_FF
