// ----------------------------------------------------------------------
// room_sync.sv : room flags from core to ingress clock
// ----------------------------------------------------------------------

module room_sync #(
  parameter int CHANNELS = 64
) (
  input  logic                clk,
  input  logic [CHANNELS-1:0] room_core,
  output logic [CHANNELS-1:0] room
);

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    sync_cell u_sync (
      .clk (clk),
      .d   (room_core[c]),
      .q   (room[c])
    );
  end

endmodule
