# Murphi models of the ring protocol (outside CI; needs the Debian package rumur)
MODEL_OUT := build/model

.PHONY: model
model:
	scripts/run_murphi.sh model/murphi/ring_messages.m $(MODEL_OUT)/messages pass
	scripts/run_murphi.sh model/murphi/ring_pipeline.m $(MODEL_OUT)/pipeline pass
	@echo "with the kill and the cut mark the release no longer needs word 0 last: this variant must pass too"
	scripts/run_murphi.sh model/murphi/ring_pipeline.m $(MODEL_OUT)/pipeline_word0_first pass 's/WORD0_LAST: true;/WORD0_LAST: false;/'
	@echo "bad inputs: each variant below must fail"
	scripts/run_murphi.sh model/murphi/ring_messages.m $(MODEL_OUT)/messages_no_kill error 's/KILL: true;/KILL: false;/'
	scripts/run_murphi.sh model/murphi/ring_messages.m $(MODEL_OUT)/messages_no_cut error 's/CUT: true;/CUT: false;/'
	scripts/run_murphi.sh model/murphi/ring_messages.m $(MODEL_OUT)/messages_last_tag_only error 's/HALF_DEAD: true;/HALF_DEAD: false;/'
	scripts/run_murphi.sh model/murphi/ring_pipeline.m $(MODEL_OUT)/pipeline_no_kill error 's/KILL: true;/KILL: false;/'
	scripts/run_murphi.sh model/murphi/ring_pipeline.m $(MODEL_OUT)/pipeline_no_cut error 's/CUT: true;/CUT: false;/'
	scripts/run_murphi.sh model/murphi/ring_pipeline.m $(MODEL_OUT)/pipeline_last_tag_only error 's/HALF_DEAD: true;/HALF_DEAD: false;/'
	scripts/run_murphi.sh model/murphi/ring_pipeline.m $(MODEL_OUT)/pipeline_before_mend error 's/KILL: true;/KILL: false;/' 's/CUT: true;/CUT: false;/' 's/HALF_DEAD: true;/HALF_DEAD: false;/'
