// Vidalia-RCU testbench classes

`timescale 1ns / 1ps

package rcu_tb_pkg;

  import rcu_model_pkg::*;

  // Checkpoint write queue of one lane: nine common entries and one per pair
  localparam int RESERVE_LANE_MAX = 13;
  localparam int RESERVE_PAIR_MAX = 10;

  // RAS sources other than the recovery sequencer
  // Two of them raising an event every cycle lose none in the first
  // RAS_KEPT_CYCLES cycles.
  localparam int RAS_SOURCE_DEPTH = 4;
  localparam int RAS_KEPT_CYCLES = 7;

  // Trailing log writes of one core in flight
  // The two cores write for pairs of opposite directions, so their events
  // reach different log sources, whether a source is taken by port or by
  // pair. Three in flight leave at most two others waiting when an event is
  // raised, below a full queue of RAS_SOURCE_DEPTH, so none is dropped, and
  // both cores still give one event a cycle.
  localparam int FLOOD_FLIGHT = 3;

  // Core ports as the bench sees them
  typedef struct packed {
    logic [15:0] ret_crd;
    logic [3:0] ret_clear;
    logic [1:0] vrd_valid;
    logic [3:0] vrd_tid;
    logic [23:0] vrd_seq;
    logic [1:0] vrd_mismatch;
    logic rst_valid;
    logic [1:0] rst_tid;
    logic [3:0] rst_index;
    logic [255:0] rst_data;
    logic rst_last;
    logic [3:0] log_crd;
    logic [3:0] log_clear;
    logic [3:0] log_flush;
    logic rpl_valid;
    logic [39:0] rpl_addr;
    logic [63:0] rpl_data;
  } core_in_t;

  typedef struct packed {
    bit [7:0] ret_valid;
    bit [1:0] ret_tid;
    bit [1023:0] ret_rec;
    bit [31:0] ret_par;
    bit log_valid;
    bit [1:0] log_tid;
    bit [11:0] log_seq;
    bit [39:0] log_addr;
    bit [63:0] log_data;
    bit [3:0] log_drained;
    bit rpl_ready;
  } core_out_t;

  // South-edge outputs other than the AHB slave
  typedef struct packed {
    logic ras_valid;
    logic [2:0] ras_class;
    logic [1:0] ras_pair;
    logic ras_fatal;
    logic mbist_done;
    logic mbist_fail;
  } south_in_t;

  // Injected faults
  typedef enum int {
    FAULT_DATA,
    FAULT_SEQ,
    FAULT_PARITY,
    FAULT_PARITY_DROPPABLE,
    FAULT_PARITY_SEQ,
    FAULT_GAP,
    FAULT_NO_CREDIT
  } fault_e;

  typedef struct {
    int pair;
    bit trailing;
    longint count;
    fault_e kind;
    int life;
    bit used;
  } fault_t;

  // Expected verdict in one slot
  typedef struct {
    longint due;
    longint sent;
    verdict_t v;
    bit optional;
  } verdict_exp_t;

  // Expected RAS event
  // A droppable event has happened but may find its source's queue full:
  // if it is not shown by its deadline it is counted as dropped.
  typedef struct {
    int cls;
    int pair;
    bit [11:0] seq;
    bit optional;
    longint deadline;
    longint sent;
    bit droppable;
  } ras_exp_t;

  // Store waiting in a leading core's store buffer
  typedef struct {
    longint count;
    bit [39:0] addr;
    bit [63:0] data;
    bit [7:0] mask;
    longint ready;
  } store_t;

  // Drain into a word that two pairs share
  typedef struct {
    bit [39:0] addr;
    int pair;
    int life;
    longint count;
    bit [63:0] value;
    bit rolled_back;
  } shared_drain_t;

  // AHB transfer
  typedef struct {
    int id;
    bit to_dut;
    bit write;
    bit [7:0] addr;
    bit [2:0] size;
    bit [31:0] wdata;
    bit [1:0] htrans;
    bit check_read;
    bit [31:0] expect_data;
    bit [31:0] expect_mask;
    bit expect_error;
    bit done;
    bit error;
    bit [31:0] rdata;
    int waits;
  } ahb_xfer_t;

  typedef class rcu_tb_core;
  typedef class rcu_tb_scoreboard;

  `include "rcu_tb_env.svh"
  `include "rcu_tb_core.svh"
  `include "rcu_tb_scoreboard.svh"
  `include "rcu_tb_monitor.svh"
  `include "rcu_tb_ahb_slave.svh"
  `include "rcu_tb_ahb_master.svh"

endpackage
