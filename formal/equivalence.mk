.PHONY: equivalence equivalence-bad

# queues against their versions without head registers
equivalence:
	formal/queue_equivalence.sh build/equivalence/queues

# bad cases, a lost bypass of the second write and of a write during a flush
equivalence-bad:
	@mkdir -p build/equivalence/cases
	sed '/second_pointer == step_pointer/,+1d' rtl/top/tag_fifo.sv > build/equivalence/cases/tag_fifo.sv
	sed 's/(write \&\& write_pointer == .0) ? ~write_data : //' rtl/top/return_queue.sv > build/equivalence/cases/return_queue.sv
	$(call expect_fail,equivalence_tag_fifo,unproven \$$equiv cells in 'equiv_status,\
	  formal/queue_equivalence.sh build/equivalence/tag_fifo_bad build/equivalence/cases/tag_fifo.sv)
	$(call expect_fail,equivalence_return_queue,unproven \$$equiv cells in 'equiv_status,\
	  formal/queue_equivalence.sh build/equivalence/return_queue_bad rtl/top/tag_fifo.sv build/equivalence/cases/return_queue.sv)
