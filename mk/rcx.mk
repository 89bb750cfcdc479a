# Extraction that follows sign-off's wires

# rcx_extract DEF LEFS SPEF
# OpenRCX with the platform's via resistances, in the viewer's session (flow/common/extract_rcx.tcl). The hold
# ECO at the top and the flow gate time on it; the router's own extraction reads the top's long clock wires light.
rcx_extract = env RCX_LEFS='$(strip $(cell_lefs) $(2))' \
  RCX_LIBERTY=$(ASAP7_LIBS)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
  RCX_DEF=$(1) RCX_SET_RC=$(ASAP7_DIR)/setRC.tcl RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules RCX_SPEF=$(3) \
  $(VIEWER) -no_init -no_splash -exit $(PROJECT_ROOT)/flow/common/extract_rcx.tcl
