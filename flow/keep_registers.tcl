# duplicate registers
# each of these equals another register and would be merged into it under the other name
foreach {unit register} {
  rodna_pred_array intake_second
  rodna_pred_array intake_record
  rodna_pred_array slot_free_pending_half
  rodna_pred_array cache_rd_half
  rodna_pred_array slot_free_half
  rodna_window_cache half_delay
  rodna_pred_array cache_rd_chroma
  rodna_pred_array align_chroma
  rodna_pred_array vertical_coef*
  rodna_sequencer queue_release
  rodna_sequencer picture_mb_written
  rodna_window_fetch vector_x
  rodna_window_fetch last_row
  rodna_window_fetch row_count
} {
  setattr -set keep 1 "${unit}*/c:\$driver\$${register}"
}

# window fetch
# the state machines keep their RTL codes, and last_row[0] and row_count[3], which hold 1 from
# the first load on, get a zero init value so that synthesis does not fold them into constants
setattr -set fsm_encoding {"none"} {rodna_window_fetch*/w:state} {rodna_window_fetch*/w:row_count}
setattr -set init 11'b0 {rodna_window_fetch*/w:last_row}
setattr -set init 4'b0 {rodna_window_fetch*/w:row_count}
