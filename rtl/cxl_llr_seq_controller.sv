// Sequence controller
//
// We judge every flit at cycle 4 from its CRC result and the unpacker's
// presentation result, and update the expected, oldest unacknowledged, replay
// and next transmit numbers in that one cycle. The controller also runs the
// INIT and RUN states, the discard state with its retry request, and the retry
// timer and counter.

module cxl_llr_seq_controller
  import cxl_llr_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_reset,

  // receive CRC (cycle 4)
  input  logic        crc_valid,
  input  logic        crc_good,
  input  logic        crc_malformed,
  input  logic        crc_aligned,
  input  logic        crc_protocol,     // 1 protocol flit, 0 link-control flit
  input  logic [7:0]  crc_seq,
  input  logic [7:0]  crc_ack,
  input  logic [1:0]  crc_kind,
  input  logic        crc_init_flag,
  input  logic        crc_repeat,       // seq Y, flag set, ack X

  // unpacker (cycle 4)
  input  logic        up_valid,
  input  logic        up_presented,
  input  logic        up_refused,
  input  logic        up_line_error,

  // registers
  input  logic [15:0] cfg_retry_timeout,
  input  logic [3:0]  cfg_retry_limit,

  // to the receive units (cycle 5)
  output logic        verdict_valid,
  output logic        verdict_good,
  output logic [7:0]  verdict_seq,

  // link state
  output logic        link_run,
  output logic        link_run_next,    // for the packer's own copy
  output logic        init_enter,       // one cycle, entering INIT from RUN
  output logic [7:0]  exchange_number,  // X
  output logic [7:0]  partner_number,   // Y
  output logic        init_flag,
  input  logic        init_flag_sent,
  input  logic [7:0]  init_sent_ack,
  input  logic        verdicts_owed,    // request port, old RUN verdicts not yet out

  // sequence numbers
  output logic [7:0]  rx_expected,      // E
  output logic [7:0]  tx_next_seq,      // T
  output logic        tx_next_seq_parity,  // parity of T, for the replay buffer
  output logic [7:0]  tx_oldest_seq,    // U
  input  logic        tx_new_commit,
  output logic        tx_window_full,
  output logic        tx_flush,

  // retry request
  output logic        retry_pending,
  input  logic        retry_sent,

  // answer to a repeated init
  output logic        answer_pending,

  // replay
  output logic        replay_active,
  output logic [7:0]  replay_seq,       // P
  input  logic        replay_issue,

  // status
  output logic        discarding,

  // events, one cycle each
  output logic        link_error,
  output logic        crc_error,
  output logic        replay_started
);

  localparam logic [15:0] MIN_TIMEOUT = 16'd64;

  // flit classes
  logic presented;
  logic line_error;
  logic intact;
  logic good;
  logic bad;
  logic is_idle;
  logic is_retry;
  logic is_init;

  assign presented = crc_valid && up_valid && up_presented;
  assign line_error = up_valid && up_line_error;
  assign intact = crc_aligned && crc_good && !crc_malformed && !line_error;
  assign good = crc_valid && intact;
  assign bad = crc_valid && !intact;
  assign is_idle = !crc_protocol && crc_kind == KIND_IDLE;
  assign is_retry = !crc_protocol && crc_kind == KIND_RETRY;
  assign is_init = !crc_protocol && crc_kind == KIND_INIT;

  // sequence compare, modulo 256
  logic [7:0] seq_offset;
  logic       seq_equal;
  logic       seq_older;

  assign seq_offset = crc_seq - rx_expected;
  assign seq_equal = seq_offset == 8'd0;
  assign seq_older = seq_offset[7];

  // verdict in RUN
  logic accept;
  logic refusal;
  logic failure;
  logic idle_match;
  logic restart;
  logic repeated;
  logic heard;

  assign accept = link_run && good && crc_protocol && seq_equal && presented;
  assign refusal = link_run && good && crc_protocol && seq_equal && !presented && up_valid && up_refused;
  assign idle_match = link_run && good && is_idle && seq_equal;
  // A flag-0 init, or one acknowledging another exchange of ours, can only
  // come from a new exchange, even with the seq of the finished one.
  assign restart = link_run && good && is_init && !crc_repeat;
  assign repeated = link_run && good && is_init && crc_repeat;
  assign heard = link_run && good && !is_init;
  assign failure = link_run && (bad
                                || (good && crc_protocol && !seq_older && !accept)
                                || (good && is_idle && !seq_older && !seq_equal));

  // acknowledge window [U, T]
  logic [7:0] outstanding;
  logic [7:0] ack_offset;
  logic [7:0] after_ack;
  logic       ack_apply;
  logic       replay_start;

  assign outstanding = tx_next_seq - tx_oldest_seq;
  assign ack_offset = crc_ack - tx_oldest_seq;
  assign after_ack = tx_next_seq - crc_ack;
  assign ack_apply = link_run && good && !is_init && ack_offset <= outstanding;
  assign replay_start = ack_apply && is_retry;

  // init exchange
  logic got_init;
  logic confirm;
  logic confirmed;
  logic partner_change;
  logic echo;
  logic echo_sent;
  logic enter_run;

  assign got_init = !link_run && good && is_init;
  assign confirm = got_init && crc_init_flag && crc_ack == exchange_number;
  assign partner_change = got_init && crc_seq != partner_number;
  assign echo = init_flag_sent && init_sent_ack == partner_number;

  // An echo only counts for the partner number it carried, so a change of
  // that number in the same cycle cancels it and we wait for the next one.
  // RUN is held off in the init_enter cycle and while the request port still
  // owes verdicts of the last RUN (its flag follows init_enter a cycle later),
  // because those verdicts carry the old numbers. A confirmation or echo seen
  // while held is kept in confirmed and echo_sent, and the idle or protocol
  // flit of a held entry is dropped like any other in INIT.
  assign enter_run = !link_run && !init_enter && !verdicts_owed
                     && (((confirmed || confirm) && (echo_sent || echo) && !partner_change)
                         || (confirmed && good && (crc_protocol || is_idle)));

  // The packer loads its copy of link_run from this same next state, so that
  // its ready flop does not wait for our register across the block.
  assign link_run_next = (link_run || enter_run) && !restart;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      link_run <= 1'b0;
    end else begin
      link_run <= link_run_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || restart) begin
      init_flag <= restart;
      confirmed <= 1'b0;
      echo_sent <= 1'b0;
    end else if (enter_run) begin
      init_flag <= 1'b0;
      confirmed <= 1'b0;
      echo_sent <= 1'b0;
    end else if (!link_run) begin
      if (got_init) begin
        init_flag <= 1'b1;
      end
      if (confirm) begin
        confirmed <= 1'b1;
      end
      if (partner_change) begin
        echo_sent <= 1'b0;
      end else if (echo) begin
        echo_sent <= 1'b1;
      end
    end
  end

  // Partner number, rewritten by every good init. Its reset value is the ack 0
  // of our init flits before the first one, and in RUN it changes only on a
  // restart, because a repeat of the finished exchange carries the same number.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      partner_number <= 8'd0;
    end else if (good && is_init) begin
      partner_number <= crc_seq;
    end
  end

  // The exchange number has no reset, so the exchange after a core reset
  // never reuses the number of the one before. It advances once, in the
  // first cycle of the reset, to be settled before the first init flit.
  logic reset_seen;

  always_ff @(posedge core_clk) begin
    reset_seen <= core_reset;
  end

  always_ff @(posedge core_clk) begin
    if ((core_reset && !reset_seen) || restart) begin
      exchange_number <= exchange_number + 8'd1;
    end
  end

  // The partner may have lost our echo and still be in INIT, so we answer its
  // repeats until its first idle, protocol flit or retry request shows that it
  // runs too. The gearbox reports the answer on init_flag_sent, and a repeat in
  // that same cycle keeps the request for one more answer.
  logic partner_heard;

  always_ff @(posedge core_clk) begin
    if (core_reset || restart) begin
      partner_heard <= 1'b0;
      answer_pending <= 1'b0;
    end else if (heard) begin
      partner_heard <= 1'b1;
      answer_pending <= 1'b0;
    end else if (repeated && !partner_heard) begin
      answer_pending <= 1'b1;
    end else if (init_flag_sent) begin
      answer_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      init_enter <= 1'b0;
      tx_flush <= 1'b0;
    end else begin
      init_enter <= restart;
      tx_flush <= restart;
    end
  end

  // sequence loop
  logic commit;
  logic [7:0] next_seq_next;
  logic [7:0] replay_seq_next;
  logic [7:0] remaining;

  assign commit = link_run && tx_new_commit;
  assign next_seq_next = commit ? tx_next_seq + 8'd1 : tx_next_seq;

  always_comb begin
    if (replay_start) begin
      replay_seq_next = crc_ack;
    end else if (replay_active ? replay_issue : commit) begin
      replay_seq_next = replay_seq + 8'd1;
    end else begin
      replay_seq_next = replay_seq;
    end
  end

  // T - U after this cycle, for the window-full flag
  assign remaining = ack_apply ? after_ack : outstanding;

  always_ff @(posedge core_clk) begin
    if (core_reset || restart) begin
      rx_expected <= 8'd0;
      tx_next_seq <= 8'd0;
      tx_next_seq_parity <= 1'b0;
      tx_oldest_seq <= 8'd0;
      replay_seq <= 8'd0;
      replay_active <= 1'b0;
      tx_window_full <= 1'b0;
    end else begin
      if (accept) begin
        rx_expected <= rx_expected + 8'd1;
      end
      if (ack_apply) begin
        tx_oldest_seq <= crc_ack;
      end
      tx_next_seq <= next_seq_next;
      tx_next_seq_parity <= ^next_seq_next;
      replay_seq <= replay_seq_next;
      replay_active <= replay_seq_next != next_seq_next;
      tx_window_full <= commit ? remaining == 8'd63 : remaining == 8'd64;
    end
  end

  // discard state and retry request
  logic [15:0] timeout;
  logic [3:0]  limit;
  logic [15:0] retry_timer;
  logic [3:0]  retry_count;
  logic        expire;
  logic        leave_discard;

  assign timeout = cfg_retry_timeout < MIN_TIMEOUT ? MIN_TIMEOUT : cfg_retry_timeout;
  assign limit = cfg_retry_limit == 4'd0 ? 4'd1 : cfg_retry_limit;
  assign expire = discarding && !retry_pending && retry_timer == 16'd0;
  assign leave_discard = accept || idle_match;

  always_ff @(posedge core_clk) begin
    if (core_reset || restart) begin
      discarding <= 1'b0;
      retry_pending <= 1'b0;
      retry_count <= 4'd0;
    end else begin
      if (failure) begin
        discarding <= 1'b1;
      end else if (leave_discard) begin
        discarding <= 1'b0;
      end

      if ((failure && !discarding) || expire) begin
        retry_pending <= 1'b1;
      end else if (retry_sent) begin
        retry_pending <= 1'b0;
      end

      if (leave_discard || refusal) begin
        retry_count <= 4'd0;
      end else if (expire && retry_count != 4'd15) begin
        retry_count <= retry_count + 4'd1;
      end
    end
  end

  // The timer is loaded when the request actually starts on the wire, so the
  // gearbox's wait for a free flit slot is not taken from the timeout.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      retry_timer <= 16'd0;
    end else if (retry_sent) begin
      retry_timer <= timeout - 16'd1;
    end else if (retry_timer != 16'd0) begin
      retry_timer <= retry_timer - 16'd1;
    end
  end

  // verdict and events (cycle 5)
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      verdict_valid <= 1'b0;
      verdict_good <= 1'b0;
      link_error <= 1'b0;
      crc_error <= 1'b0;
      replay_started <= 1'b0;
    end else begin
      verdict_valid <= presented;
      verdict_good <= accept;
      link_error <= expire && retry_count >= limit - 4'd1;
      crc_error <= crc_valid && crc_aligned && !intact;
      replay_started <= replay_start && crc_ack != next_seq_next;
    end
  end

  always_ff @(posedge core_clk) begin
    verdict_seq <= crc_seq;
  end

endmodule
