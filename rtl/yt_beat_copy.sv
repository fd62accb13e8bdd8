module yt_beat_copy (
  input  logic         clk_core,
  input  logic         beat_first,
  input  logic         beat_final,
  input  logic         beat_error,
  input  logic [511:0] beat_data,
  output logic         slice_beat_first,
  output logic         slice_beat_final,
  output logic         slice_beat_error,
  output logic [511:0] slice_beat_data
);

  always_ff @(posedge clk_core) begin
    slice_beat_first <= beat_first;
    slice_beat_final <= beat_final;
    slice_beat_error <= beat_error;
    slice_beat_data <= beat_data;
  end

endmodule
