# ============================================================================
# model_check.mk : Murphi protocol model runs with Rumur
# ============================================================================

FORMAL_DIR    := $(BUILD)/formal
FORMAL_RUN    := FORMAL_DIR=$(FORMAL_DIR) FORMAL_TIMEOUT=300 formal/run_model.sh
FORMAL_TABLE   := formal/table_messages.m
FORMAL_PIPE    := formal/pipeline.m

FORMAL_INSERT   := WORKERS=1 SWEEP_OPS=false LINK_OPS=false CONFIG_OPS=false HOST_OPS=false
FORMAL_AGEING   := KEYS=2 REQUESTS=1 LINK_OPS=false CONFIG_OPS=false HOST_OPS=false
FORMAL_BUSY     := KEYS=1 LINK_OPS=false CONFIG_OPS=false HOST_OPS=false
FORMAL_LINKS    := KEYS=1 GENS=2 SWEEP_OPS=false CONFIG_OPS=false HOST_OPS=false
FORMAL_CONFIG   := KEYS=1 SWEEP_OPS=false LINK_OPS=false HOST_OPS=false
FORMAL_HOST     := KEYS=3 WORKERS=1 REQUESTS=1 DEPTH=2 SWEEP_OPS=false LINK_OPS=false CONFIG_OPS=false
FORMAL_FORWARD  := KEYS=3 SLOTS=1
FORMAL_MOVER    := SWEEP_OPS=false
FORMAL_QUOTA    := KEYS=3 ROWS=1 CLIENTS=2 WORKERS=1 REQUESTS=1 DEPTH=2 AGE_TIMEOUT=1 QUOTA_RESET=2 \
                   LINK_OPS=false CONFIG_OPS=false HOST_OPS=false QUOTA_OPS=true ERRORS=1 ERROR_BUSY=true AGE_HOLD=2 \
                   SWEEP_OPS=false
FORMAL_CLIENTS  := $(FORMAL_HOST) CLIENTS=2 HOST_REPLACE=true
FORMAL_RESET    := $(FORMAL_BUSY) RESET_OPS=true
FORMAL_LOST     := KEYS=1 ROWS=1 WORKERS=1 SWEEP_OPS=false LINK_OPS=false CONFIG_OPS=false HOST_OPS=false \
                   ERRORS=1 ERROR_BUSY=true
FORMAL_QUOTA_PIN  := KEYS=2 ROWS=1 WORKERS=2 REQUESTS=2 QUOTA_RESET=2 QUOTA_OPS=true \
                     SWEEP_OPS=false LINK_OPS=false CONFIG_OPS=false HOST_OPS=false
FORMAL_INSERT_PIN := WORKERS=2 SWEEP_OPS=false LINK_OPS=false CONFIG_OPS=false HOST_OPS=false
FORMAL_QUOTA_AGE  := KEYS=1 ROWS=1 WORKERS=2 REQUESTS=2 QUOTA_RESET=1 QUOTA_OPS=true \
                     LINK_OPS=false CONFIG_OPS=false HOST_OPS=false

.PHONY: model model-table model-table-limits model-pipeline model-weakened

model:
	@status=0; \
	$(MAKE) --no-print-directory model-table          || status=1; \
	$(MAKE) --no-print-directory model-table-limits   || status=1; \
	$(MAKE) --no-print-directory model-pipeline       || status=1; \
	$(MAKE) --no-print-directory model-weakened       || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Table operations as specified
# ----------------------------------------------------------------------------
model-table:
	@status=0; \
	$(FORMAL_RUN) table_insert  $(FORMAL_TABLE) pass $(FORMAL_INSERT) || status=1; \
	$(FORMAL_RUN) table_ageing  $(FORMAL_TABLE) pass $(FORMAL_AGEING) || status=1; \
	$(FORMAL_RUN) table_ageing_busy $(FORMAL_TABLE) pass $(FORMAL_BUSY) || status=1; \
	$(FORMAL_RUN) table_ageing_late $(FORMAL_TABLE) pass $(FORMAL_BUSY) LATE_RESPONSES=true || status=1; \
	$(FORMAL_RUN) table_ageing_late_keys $(FORMAL_TABLE) pass $(FORMAL_AGEING) LATE_RESPONSES=true || status=1; \
	$(FORMAL_RUN) table_links   $(FORMAL_TABLE) pass $(FORMAL_LINKS)  || status=1; \
	$(FORMAL_RUN) table_config  $(FORMAL_TABLE) pass $(FORMAL_CONFIG) || status=1; \
	$(FORMAL_RUN) table_host    $(FORMAL_TABLE) pass $(FORMAL_HOST)   || status=1; \
	$(FORMAL_RUN) table_quota   $(FORMAL_TABLE) pass $(FORMAL_QUOTA) CHECK_REFUSAL=false || status=1; \
	$(FORMAL_RUN) table_clients $(FORMAL_TABLE) pass $(FORMAL_CLIENTS) || status=1; \
	$(FORMAL_RUN) table_lost_busy $(FORMAL_TABLE) pass $(FORMAL_LOST) || status=1; \
	$(FORMAL_RUN) table_reset   $(FORMAL_TABLE) pass $(FORMAL_RESET) || status=1; \
	$(FORMAL_RUN) table_reset_late $(FORMAL_TABLE) pass $(FORMAL_RESET) LATE_RESPONSES=true || status=1; \
	$(FORMAL_RUN) table_reset_keys $(FORMAL_TABLE) pass $(FORMAL_AGEING) RESET_OPS=true LATE_RESPONSES=true || status=1; \
	$(FORMAL_RUN) table_reset_links $(FORMAL_TABLE) pass $(FORMAL_LINKS) RESET_OPS=true || status=1; \
	$(FORMAL_RUN) table_quota_pin  $(FORMAL_TABLE) pass $(FORMAL_QUOTA_PIN)  || status=1; \
	$(FORMAL_RUN) table_insert_pin $(FORMAL_TABLE) pass $(FORMAL_INSERT_PIN) || status=1; \
	$(FORMAL_RUN) table_quota_pin_ageing $(FORMAL_TABLE) pass $(FORMAL_QUOTA_AGE) || status=1; \
	$(FORMAL_RUN) table_reset_pin  $(FORMAL_TABLE) pass $(FORMAL_RESET) PIN_RESET=true || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Stated limit: a new session refused below its quota after a lost row
# ----------------------------------------------------------------------------
model-table-limits:
	@status=0; \
	$(FORMAL_RUN) table_quota_lost $(FORMAL_TABLE) "refused below its quota" $(FORMAL_QUOTA) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Pipeline as specified
# ----------------------------------------------------------------------------
model-pipeline:
	@status=0; \
	$(FORMAL_RUN) pipeline_forward $(FORMAL_PIPE) pass $(FORMAL_FORWARD) || status=1; \
	$(FORMAL_RUN) pipeline_mover   $(FORMAL_PIPE) pass $(FORMAL_MOVER)   || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Weakened pipelines and table rules, each of which must fail
# ----------------------------------------------------------------------------
model-weakened:
	@status=0; \
	$(FORMAL_RUN) weak_count_stash     $(FORMAL_TABLE) "session count equals" $(FORMAL_QUOTA) CHECK_REFUSAL=false FAULT=1 || status=1; \
	$(FORMAL_RUN) weak_count_mover     $(FORMAL_TABLE) "session count equals" $(FORMAL_QUOTA) CHECK_REFUSAL=false FAULT=2 || status=1; \
	$(FORMAL_RUN) weak_repin_advance   $(FORMAL_TABLE) "count covers" $(FORMAL_LINKS) FAULT=3 || status=1; \
	$(FORMAL_RUN) weak_lost_rotate     $(FORMAL_TABLE) "count covers" $(FORMAL_BUSY) LATE_RESPONSES=true FAULT=4 || status=1; \
	$(FORMAL_RUN) weak_reset_clear     $(FORMAL_TABLE) "count covers" $(FORMAL_RESET) FAULT=5 || status=1; \
	$(FORMAL_RUN) weak_quota_no_mark   $(FORMAL_TABLE) "pin moved while a request" $(FORMAL_QUOTA_PIN) FAULT=6 || status=1; \
	$(FORMAL_RUN) weak_insert_no_mark  $(FORMAL_TABLE) "pin moved while a request" $(FORMAL_INSERT_PIN) FAULT=6 || status=1; \
	$(FORMAL_RUN) weak_ageing_no_mark  $(FORMAL_TABLE) "pin moved while a request" $(FORMAL_QUOTA_AGE) FAULT=6 || status=1; \
	$(FORMAL_RUN) weak_pin_reset_clear $(FORMAL_TABLE) "count covers" $(FORMAL_RESET) PIN_RESET=true FAULT=7 || status=1; \
	$(FORMAL_RUN) weak_window_oldest   $(FORMAL_PIPE) "decision used a stale row" $(FORMAL_FORWARD) DROP_OLDEST=true   || status=1; \
	$(FORMAL_RUN) weak_window_youngest $(FORMAL_PIPE) "decision used a stale row" $(FORMAL_FORWARD) DROP_YOUNGEST=true || status=1; \
	$(FORMAL_RUN) weak_no_busy_no_key  $(FORMAL_PIPE) "every entry in one of its own rows" $(FORMAL_MOVER) NO_BUSY=true NO_KEY_CHECK=true || status=1; \
	exit $$status
