# Protocol models

MODEL_DIR := build/model
MODEL_NAMES := link slice_pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_RUMUR := rumur --threads $(MODEL_THREADS) --deadlock-detection off
MODEL_CC := cc -std=c11 -O2 -mcx16

# Each fault switch and the error it must raise (+ separates alternatives,
# because the verifier's threads may reach either counterexample first)
MODEL_FAULTS := \
  link:FAULT_QUERY_CREDIT:response_FIFO_overflow \
  link:FAULT_MARKER_CREDIT:credit_counter_went_negative \
  link:FAULT_MARKER_PASS:update_applied_under_the_wrong_marker \
  link:FAULT_MARKER_RETURN:updates_and_markers_drain \
  link:FAULT_RESET_HOLD:slice_that_is_not_ready+credit_counter_overflow+idle_status_only_with_every_update_applied \
  link:FAULT_QUEUE_MARKER:update_applied_under_the_wrong_marker \
  link:FAULT_QUEUE_IDLE:idle_status_only_with_every_update_applied \
  link:FAULT_QUEUE_HOLD:updates_and_markers_drain \
  slice_pipeline:FAULT_PRUNE_WAITING:within_its_frame_bounds+parent_changed_under_the_lock \
  slice_pipeline:FAULT_NO_LOCK:referenced_exactly_once+within_its_frame_bounds \
  slice_pipeline:FAULT_MARKER_EARLY:outside_the_frame_bounds_at_a_marker \
  slice_pipeline:FAULT_GATHER_VOXEL:held_or_applied_exactly_once+within_its_frame_bounds \
  slice_pipeline:FAULT_GATHER_MERGE:held_or_applied_exactly_once \
  slice_pipeline:FAULT_PRUNE_AS_READ:not_every_new_entry_holds

.PHONY: model model-faults model-tool

model-tool:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@command -v cc >/dev/null 2>&1 || { echo "model: no C compiler (cc) found"; exit 1; }

# Check every model, failing on any error or time-out
model: model-tool
	@mkdir -p $(MODEL_DIR)
	@for name in $(MODEL_NAMES); do \
	  echo "model: generating $$name"; \
	  $(MODEL_RUMUR) --quiet -o $(MODEL_DIR)/$$name.c murphi/$$name.m || exit 1; \
	  echo "model: compiling $$name"; \
	  $(MODEL_CC) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
	  echo "model: checking $$name (limit $(MODEL_SECONDS) s)"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) stdbuf -oL $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 124 ]; then echo "model: $$name FAIL, time-out after $(MODEL_SECONDS) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    grep -A3 "following is the error" $(MODEL_DIR)/$$name.log; \
	    echo "model: $$name FAIL (exit $$status), see $(MODEL_DIR)/$$name.log"; exit 1; \
	  fi; \
	  states=$$(grep -E "^[[:space:]]*[0-9]+ states" $(MODEL_DIR)/$$name.log | awk '{print $$1}'); \
	  echo "model: $$name PASS, $$states states in $$seconds s"; \
	done

# Check that every fault switch gives its counterexample
model-faults: model-tool
	@mkdir -p $(MODEL_DIR)
	@for item in $(MODEL_FAULTS); do \
	  name=$${item%%:*}; rest=$${item#*:}; fault=$${rest%%:*}; expect=$$(echo $${rest#*:} | tr '_+' ' |'); \
	  variant=$(MODEL_DIR)/$${name}_$$fault; \
	  echo "model: checking $$name with $$fault"; \
	  sed "s/^  $$fault : 0;/  $$fault : 1;/" murphi/$$name.m > $$variant.m; \
	  grep -q "^  $$fault : 1;" $$variant.m || { echo "model: switch $$fault not found in $$name"; exit 1; }; \
	  $(MODEL_RUMUR) --quiet -o $$variant.c $$variant.m || exit 1; \
	  $(MODEL_CC) -o $$variant $$variant.c -lpthread || exit 1; \
	  timeout $(MODEL_SECONDS) stdbuf -oL $$variant > $$variant.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model: $$fault FAIL, time-out"; exit 1; fi; \
	  if grep -A2 "following is the error" $$variant.log | grep -q -E "$$expect"; then \
	    steps=$$(grep -c "^Rule" $$variant.log); \
	    echo "model: $$fault caught as expected ($$expect, $$steps cycles)"; \
	  else \
	    echo "model: $$fault FAIL, expected \"$$expect\", see $$variant.log"; exit 1; \
	  fi; \
	done
