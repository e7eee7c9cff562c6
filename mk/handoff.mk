# ============================================================================
# handoff.mk
# Hand-off views of both levels (included by the Makefile)
# ============================================================================

HANDOFF       := $(CURDIR)/build/handoff

# $(call handoff,LEVEL): GDS, netlist, SPEF and SDC of the final database
handoff = mkdir -p $(HANDOFF)/$(1) && \
          cp $(call results,$(1))/6_final.gds $(call results,$(1))/6_final.v \
             $(call results,$(1))/6_final.spef $(call results,$(1))/6_final.sdc $(HANDOFF)/$(1)/

.PHONY: handoff
handoff: $(STAMPS)/ldpc_engine.final $(ENGINE_VIEWS)/ldpc_engine.lef $(STAMPS)/ldpc_dec.final
	$(call handoff,ldpc_engine)
	cp $(ENGINE_VIEWS)/ldpc_engine.lef $(ENGINE_VIEWS)/ldpc_engine_*.lib $(HANDOFF)/ldpc_engine/
	$(call handoff,ldpc_dec)
	for corner in slow typical fast; do \
	  $(call orfs_run,ldpc_dec,flow/common/views.tcl,views_$$corner) \
	    VIEW_STAGE=6_final VIEW_CORNER=$$corner VIEW_DIR=$(HANDOFF)/ldpc_dec; \
	done

