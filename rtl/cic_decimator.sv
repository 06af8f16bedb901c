// Fourth-order CIC decimator by 8, used by the carriers in turn.
// Each carrier keeps four integrators and four comb delays for I and for Q in
// registers. A mixer output is registered together with its carrier's
// integrators, which then update together from their old values, and on frame
// phases 7, 15, 23 and 31 the newest integrator value runs through a
// four-stage comb pipeline that handles one carrier a stage.
module cic_decimator #(
  parameter int CARRIERS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                mix_valid,
  input  logic [2:0]          mix_carrier,
  input  logic                mix_first,
  input  logic [4:0]          mix_phase,
  input  logic [3:0]          mix_slot,
  input  logic signed [17:0]  mix_i,
  input  logic signed [17:0]  mix_q,
  output logic                cic_valid,
  output logic [2:0]          cic_carrier,
  output logic                cic_first,
  output logic [1:0]          cic_index,
  output logic [3:0]          cic_slot,
  output logic signed [15:0]  cic_i,
  output logic signed [15:0]  cic_q
);

  // Parts are indexed 0 for I and 1 for Q.
  logic [CARRIERS-1:0]                  integrator_read;
  logic [1:0][3:0][29:0]                integrator_selected;
  logic                                 frame_selected;

  // Input register
  logic                                 input_valid;
  logic [2:0]                           input_carrier;
  logic                                 input_first;
  logic                                 input_frame;
  logic [4:0]                           input_phase;
  logic [3:0]                           input_slot;
  logic signed [17:0]                   input_i;
  logic signed [17:0]                   input_q;
  logic [1:0][3:0][29:0]                integrator_old;
  logic                                 input_clk;

  logic [1:0][29:0]                     sample;
  logic [CARRIERS-1:0]                  integrator_hit;
  logic [CARRIERS-1:0]                  integrator_clk;
  logic [CARRIERS-1:0][1:0][3:0][29:0]  integrator;
  logic [CARRIERS-1:0]                  first_frame;
  logic [1:0][3:0][29:0]                integrator_new;
  logic                                 comb_take;

  // Comb pipeline, register k feeds comb stage k
  logic [3:0]                           pipe_valid;
  logic [3:0][2:0]                      pipe_carrier;
  logic [3:0]                           pipe_first;
  logic [3:0][1:0]                      pipe_index;
  logic [3:0][3:0]                      pipe_slot;
  logic [3:0][1:0][29:0]                pipe_data;
  logic [3:0]                           pipe_enable;
  logic [3:0][2:0]                      stage_carrier;
  logic [3:0]                           stage_first;
  logic [3:0]                           stage_zero;
  logic [3:0][1:0]                      stage_index;
  logic [3:0][3:0]                      stage_slot;
  logic [3:0][1:0][29:0]                stage_data;
  logic [3:0][1:0][29:0]                stage_delay;
  logic [3:0][1:0][29:0]                pipe_delay;
  logic [3:0]                           pipe_clk;

  logic [3:0][1:0][29:0]                comb_out;
  logic                                 output_clk;

  // Integrator select
  // A carrier's first sample takes its state as zero, which the select does
  // by selecting nothing. The state is read here, a cycle before it is
  // written back, which is safe because a carrier comes back at the earliest
  // CARRIERS + 1 cycles later.
  always_comb begin
    integrator_selected = '0;
    frame_selected      = 1'b0;
    for (int c = 0; c < CARRIERS; c++) begin
      integrator_read[c]  = mix_carrier == 3'(c);
      integrator_selected = integrator_selected | ({240{integrator_read[c] & !mix_first}} & integrator[c]);
      frame_selected      = frame_selected | (integrator_read[c] & first_frame[c]);
    end
  end

  // Input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= mix_valid;
    end
  end

  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (mix_valid),
    .test_mode (test_mode),
    .gclk      (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_carrier  <= '0;
      input_first    <= 1'b0;
      input_frame    <= 1'b0;
      input_phase    <= '0;
      input_slot     <= '0;
      input_i        <= '0;
      input_q        <= '0;
      integrator_old <= '0;
    end else begin
      input_carrier  <= mix_carrier;
      input_first    <= mix_first;
      input_frame    <= mix_first | frame_selected;
      input_phase    <= mix_phase;
      input_slot     <= mix_slot;
      input_i        <= mix_i;
      input_q        <= mix_q;
      integrator_old <= integrator_selected;
    end
  end

  // Integrators
  assign sample[0] = 30'(input_i);
  assign sample[1] = 30'(input_q);

  for (genvar part = 0; part < 2; part++) begin : g_part
    assign integrator_new[part][0] = integrator_old[part][0] + sample[part];
    assign integrator_new[part][1] = integrator_old[part][1] + integrator_old[part][0];
    assign integrator_new[part][2] = integrator_old[part][2] + integrator_old[part][1];
    assign integrator_new[part][3] = integrator_old[part][3] + integrator_old[part][2];
  end

  for (genvar c = 0; c < CARRIERS; c++) begin : g_integrator
    logic [1:0][3:0][29:0] state;
    logic                  frame_flag;

    assign integrator_hit[c] = input_valid & (input_carrier == 3'(c));

    clock_gate u_integrator_gate (
      .clk       (clk),
      .enable    (integrator_hit[c]),
      .test_mode (test_mode),
      .gclk      (integrator_clk[c])
    );

    always_ff @(posedge integrator_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        state      <= '0;
        frame_flag <= 1'b0;
      end else begin
        state      <= integrator_new;
        frame_flag <= input_first | (frame_flag & (input_phase != 5'd31));
      end
    end

    assign integrator[c]  = state;
    assign first_frame[c] = frame_flag;
  end

  // Comb pipeline control
  assign comb_take = input_valid & (input_phase[2:0] == 3'd7);

  assign pipe_enable[0] = comb_take;
  assign pipe_enable[1] = pipe_valid[0];
  assign pipe_enable[2] = pipe_valid[1];
  assign pipe_enable[3] = pipe_valid[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      cic_valid  <= 1'b0;
    end else begin
      pipe_valid <= {pipe_valid[2:0], comb_take};
      cic_valid  <= pipe_valid[3];
    end
  end

  assign stage_carrier[0] = input_carrier;
  assign stage_first[0]   = input_frame;
  assign stage_index[0]   = input_phase[4:3];
  assign stage_slot[0]    = input_slot;
  assign stage_data[0][0] = integrator_new[0][3];
  assign stage_data[0][1] = integrator_new[1][3];

  for (genvar k = 1; k < 4; k++) begin : g_stage_input
    assign stage_carrier[k] = pipe_carrier[k-1];
    assign stage_first[k]   = pipe_first[k-1];
    assign stage_index[k]   = pipe_index[k-1];
    assign stage_slot[k]    = pipe_slot[k-1];
    assign stage_data[k]    = comb_out[k-1];
  end

  // Zero delays
  for (genvar k = 0; k < 4; k++) begin : g_stage_zero
    assign stage_zero[k] = stage_first[k] & (stage_index[k] == 2'd0);
  end

  for (genvar k = 0; k < 4; k++) begin : g_pipe
    logic [2:0]       carrier;
    logic             first;
    logic [1:0]       index;
    logic [3:0]       slot;
    logic [1:0][29:0] data;
    logic [1:0][29:0] delay;

    clock_gate u_pipe_gate (
      .clk       (clk),
      .enable    (pipe_enable[k]),
      .test_mode (test_mode),
      .gclk      (pipe_clk[k])
    );

    always_ff @(posedge pipe_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        carrier <= '0;
        first   <= 1'b0;
        index   <= '0;
        slot    <= '0;
        data    <= '0;
        delay   <= '0;
      end else begin
        carrier <= stage_carrier[k];
        first   <= stage_first[k];
        index   <= stage_index[k];
        slot    <= stage_slot[k];
        data    <= stage_data[k];
        delay   <= stage_delay[k];
      end
    end

    assign pipe_carrier[k] = carrier;
    assign pipe_first[k]   = first;
    assign pipe_index[k]   = index;
    assign pipe_slot[k]    = slot;
    assign pipe_data[k]    = data;
    assign pipe_delay[k]   = delay;
  end

  // Comb stages
  // The first comb of a carrier takes its delays as zero, and overwrites them.
  // A stage's delay is selected as its input enters the pipeline register,
  // a cycle before the stage overwrites it.
  for (genvar k = 0; k < 4; k++) begin : g_comb
    logic [CARRIERS-1:0]            hit;
    logic [CARRIERS-1:0]            read;
    logic [CARRIERS-1:0]            delay_clk;
    logic [CARRIERS-1:0][1:0][29:0] delay;
    logic [1:0][29:0]               delay_old;

    for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier
      logic [1:0][29:0] value;

      assign hit[c]  = pipe_valid[k] & (pipe_carrier[k] == 3'(c));
      assign read[c] = (stage_carrier[k] == 3'(c)) & !stage_zero[k];

      clock_gate u_delay_gate (
        .clk       (clk),
        .enable    (hit[c]),
        .test_mode (test_mode),
        .gclk      (delay_clk[c])
      );

      always_ff @(posedge delay_clk[c] or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= pipe_data[k];
        end
      end

      assign delay[c] = value;
    end

    always_comb begin
      delay_old = '0;
      for (int c = 0; c < CARRIERS; c++) begin
        delay_old = delay_old | ({60{read[c]}} & delay[c]);
      end
    end

    assign stage_delay[k] = delay_old;

    // The last stage adds the rounding constant.
    for (genvar part = 0; part < 2; part++) begin : g_part
      if (k < 3) begin : g_difference
        assign comb_out[k][part] = pipe_data[k][part] - pipe_delay[k][part];
      end else begin : g_rounded
        assign comb_out[k][part] = pipe_data[k][part] - pipe_delay[k][part] + 30'd8192;
      end
    end
  end

  // Output
  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (pipe_valid[3]),
    .test_mode (test_mode),
    .gclk      (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      cic_carrier <= '0;
      cic_first   <= 1'b0;
      cic_index   <= '0;
      cic_slot    <= '0;
      cic_i       <= '0;
      cic_q       <= '0;
    end else begin
      cic_carrier <= pipe_carrier[3];
      cic_first   <= pipe_first[3];
      cic_index   <= pipe_index[3];
      cic_slot    <= pipe_slot[3];
      cic_i       <= comb_out[3][0][29:14];
      cic_q       <= comb_out[3][1][29:14];
    end
  end

endmodule
